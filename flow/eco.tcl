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

# Capture times scan_en from its port to the SRAMs' BIST enables at the
# pattern period. With the decaps in the rows that branch was routed longer
# and missed sign-off by 2 ps at 8.0 ns, so it is repaired here too.
read_sdc -mode capture [file join [file dirname $::env(PSEQ_SDC)] pseq_capture.sdc]
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIB_FILES)
define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef

# The host tree's delay cells are sized against the pattern clock on the
# extracted wires before anything else changes.
source [file join [file dirname [info script]] clock_balance.tcl]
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
# step no fill setting. Each decap's place is kept, so that those that the
# repairs move can be told apart.
set fill_masters {}
set decaps_before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fill_masters [$master getName] 1
    if {[string match sg13g2_decap_* [$master getName]]} {
      dict set decaps_before [list [$master getName] {*}[$inst getLocation] [$inst getOrient]] 1
    }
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
# Sign-off reads the slow corner with the maximum RC, 1.12 times the
# capacitance of this step's nominal extraction. At 8.0 ns that took 0.23 ns
# more on a long scan_en branch to an SRAM's BIST enable, where a weak
# inverter drives the wire, so setup is repaired to a margin as well.
set setup_margin 0.35
if {$setup_slack < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
detailed_placement

# ----------------------------------------------------------------------------
# Decap and fill
# ----------------------------------------------------------------------------

# The sites that the repairs freed or took are filled again after the last
# legalization. A decap where none stood before can lie beside Metal1 that
# the router drew over an empty site, so those wires are routed again too.
filler_placement [dict keys $fill_masters]
global_connect

set dbu [$block getDbUnitsPerMicron]
set new_decaps [open $::env(RESULTS_DIR)/6_eco_decaps.txt w]
set decap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  if {[dict exists $decaps_before [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]]} {
    continue
  }
  set box [$inst getBBox]
  puts $new_decaps [format "%s %.3f %.3f %.3f %.3f" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  incr decap_count
}
close $new_decaps

set beside_decaps {}
if {$decap_count > 0} {
  write_def $::env(RESULTS_DIR)/6_eco_decaps.def
  set beside_decaps [exec python3 [file join [file dirname [info script]] .. scripts decap_conflicts.py] \
    --def $::env(RESULTS_DIR)/6_eco_decaps.def --boxes $::env(RESULTS_DIR)/6_eco_decaps.txt 2>@ stdout]
}
puts "eco: $decap_count decaps placed anew, [llength $beside_decaps] nets beside them"

# The router keeps a wire whose pins moved, so those wires are destroyed and
# routed again.
set touched [dict create]
foreach name $beside_decaps {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the layout"
  }
  dict set touched [$net getName] $net
}
foreach net $::balance_nets {
  dict set touched [$net getName] $net
}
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
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
if {[dict size $touched]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  }
}

check_placement

# ----------------------------------------------------------------------------
# Nets that extract in pieces
# ----------------------------------------------------------------------------

# OpenROAD's extraction, which sign-off runs on the DEF, split one spare tie
# net whose route began on the via inside the tie cell's pin, although
# routing, LVS and this tool's own extraction saw it whole. A net whose pins
# do not all join in that extraction is routed again, and the layout stops
# if one still does.
proc split_nets {spef} {
  set ::env(CHECK_DEF)  [file rootname $spef].def
  set ::env(CHECK_SPEF) $spef
  write_def $::env(CHECK_DEF)
  exec openroad -exit -no_init [file join $::flow_dir extract_check.tcl] > [file rootname $spef].log 2>@1
  catch {exec python3 [file join $::flow_dir .. scripts spef_split_nets.py] $spef 2>@ stderr} names
  lmap name [split [string trim $names] \n] {
    expr {[regexp {^(spef_split_nets:|child process|$)} $name] ? [continue] : $name}
  }
}
set ::flow_dir [file dirname [info script]]

set split [split_nets $::env(RESULTS_DIR)/6_eco_split.spef]
if {[llength $split] > 0} {
  puts "eco: [llength $split] nets extract in pieces, routed again: [lrange $split 0 4]"
  global_route -start_incremental
  foreach name $split {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name in the layout"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_split_drc.rpt -verbose 1
  set split [split_nets $::env(RESULTS_DIR)/6_eco_split.spef]
  if {[llength $split] > 0} {
    error "eco: [llength $split] nets still extract in pieces: [lrange $split 0 4]"
  }
}

# ----------------------------------------------------------------------------
# Routed result
# ----------------------------------------------------------------------------

source [file join $::flow_dir final_checks.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
