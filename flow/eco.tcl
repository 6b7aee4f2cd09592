# ============================================================================
# eco.tcl    Last repairs on the routed database
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Scan shift is timed beside the functional mode, because only there are the
# link crossings and the scan inputs timed against one tester clock. Naming
# the functional mode first keeps its constraints, which the first named
# mode would otherwise replace.
set ::clock_tree_built 1
read_sdc -mode func $::env(RESULTS_DIR)/5_route.sdc
read_sdc -mode shift [file join [file dirname $::env(PSEQ_SDC)] pseq_shift.sdc]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells as they stand, to find the nets whose pins change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The fill masters are read off the layout, because the flow hands this
# step no fill setting.
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}

remove_fillers
global_route -start_incremental

# Slew and load on extracted wires, where the macro pins at the fail-log
# channel see more wire than the estimates gave. Timing is repaired only
# where it fails, so that few wires are routed again.
set_max_fanout 8 [current_design]
repair_design -slew_margin 10 -cap_margin 10
# The step extracts one set of parasitics for both corners, and sign-off's
# minimum RC at the fast corner read shift hold 0.076 ns lower on a
# release-1.3 layout (-0.062 against 0.014 ns), so hold is repaired to a
# margin that covers that.
set hold_margin 0.1
if {$hold_slack < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
if {$setup_slack < 0.0} {
  repair_timing -setup -verbose
}
detailed_placement

# The router keeps a wire whose pins moved, so those wires are destroyed and
# routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets routed again"
if {![dict size $touched]} {
  return
}

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement [dict keys $fill_masters]
global_connect
check_antennas

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
