# ============================================================================
# clock_tree.tcl    Register trees from each clock port
# ============================================================================

source [file join [file dirname [info script]] clock_tree_build.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The macros' clock pins leave the pattern clock for a net of their own,
# which gets its tree after the register trees, so that they can be clocked
# ahead of the registers.
set port_net  [[$block findBTerm pat_clk] getNet]
set macro_net [odb::dbNet_create $block pat_clk_macros]
$macro_net setSigType CLOCK

foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    $iterm disconnect
    $iterm connect $macro_net
  }
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# Each tree is built from its registers up, and a trunk of wide buffers
# then runs from the port to the median of the tree's top nodes. Ending it
# at the centre of their box gave 0.15 ns more latency at the slow corner on
# a release-1.3 placement, in the tree stage's own estimates.
foreach clock {pat_clk host_clk tck} {
  set port_net [[$block findBTerm $clock] getNet]
  set depth [::tree_build $port_net clock_tree_$clock]
  set top [::tree_top $port_net $depth]
  lassign [::tree_median $top] x y
  ::tree_trunk $port_net $x $y [expr {$::env(CLOCK_TRUNK_SPACING) * $dbu}] clock_trunk_$clock $top
  puts [format "clock_tree: %s trunk to (%.1f, %.1f), %d levels below it" \
    $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $depth]
}
global_connect

# The tree builder keeps the trees, puts its non-default rule on their
# upper nets and propagates the clocks. Options that only the installed
# builder takes come from the tool layer in CTS_TOOL_ARGS.
set tool_args {}
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  set tool_args $::env(CTS_TOOL_ARGS)
}
set ::env(CTS_ARGS) [list -keep_tree {*}$tool_args]
