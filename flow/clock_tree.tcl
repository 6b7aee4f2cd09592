# ============================================================================
# clock_tree.tcl    Macro clock pins apart, then tree options
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The macros' clock pins leave the pattern clock for a net of their own,
# which gets its root and tree after the register trees. Built together, the
# builder would balance the macros against the registers, and they are to
# be clocked ahead of them.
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
# Tree options
# ----------------------------------------------------------------------------

# The options are given in full because CTS_ARGS replaces the flow's own.
# Options that only the installed tree builder takes come from the tool
# layer in CTS_TOOL_ARGS.
set tool_args {}
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  set tool_args $::env(CTS_TOOL_ARGS)
}

set ::env(CTS_ARGS) [list \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets \
  {*}$tool_args]
