# ============================================================================
# check_placed.tcl    Constraints, macros and supplies of a placed block
# ============================================================================

# Run as: DATABASE=3_place.odb <layout tool> scripts/check_placed.tcl

set root         [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_names  {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

read_db $::env(DATABASE)
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macro_names {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Constraints of every mode
# ----------------------------------------------------------------------------

# Each object query of the constraints is counted, and one that finds
# nothing without -quiet fails the check.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ${query}_unchecked
  proc $query {args} [string map [list QUERY $query] {
    set found [QUERY_unchecked {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

set report_dir [file join [file dirname $::env(DATABASE)] checks]
file mkdir $report_dir

foreach mode {func shift capture bist} {
  set ::unmatched {}
  read_sdc $root/constraints/pseq_$mode.sdc
  check [expr {[llength $::unmatched] == 0}] "$mode constraints match objects [lrange $::unmatched 0 3]"

  set report $report_dir/$mode.unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock > $report

  # A spare flop's clock pin is tied low through its group's tie cell, so it
  # is reported as unclocked. Those pins are counted apart, and every other
  # line of the report fails the check.
  set spare_clocks 0
  set other {}
  set input [open $report]
  foreach line [split [read $input] \n] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [regexp {^Warning: There are [0-9]+ unclocked register/latch pins\.$} $line]} continue
    if {[regexp {^(spare_g[0-9]+_flop)/CLK$} $pin_name - spare_name]} {
      set net [[[$block findInst $spare_name] findITerm CLK] getNet]
      if {$net ne "NULL" && [string match spare_g*_low_* [$net getName]]} {
        incr spare_clocks
        continue
      }
    }
    lappend other $line
  }
  close $input
  puts "note  $mode: $spare_clocks spare flop clock pins tied low"
  check [expr {[llength $other] == 0}] "$mode has no unconstrained endpoint or unclocked register (see $report)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed in place"
  check [expr {[$inst getOrient] in {R0 MX MY R180}}] "$name orientation [$inst getOrient]"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
               && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  lassign [$inst getOrigin] x y
  check [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      check 0 "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $open_supplies] == 0}] "[llength $open_supplies] supply pins open [lrange $open_supplies 0 3]"

if {$failures > 0} {
  puts "placed check: $failures failed"
  exit 1
}
puts "placed check: all passed"
