# ============================================================================
# scan_enable_slack.tcl    Capture-mode slack of the scan-enable network
# ============================================================================

# Run as: DATABASE=6_final.odb SPEF=pseq_slow.spef CORNER=slow_1p08V_125C <layout tool> scripts/scan_enable_slack.tcl
# (CAPTURE_SDC optional, PATTERN_PERIOD_NS=8.0 for the 125 MHz grade)
# One corner a session, so that no corner takes another's delays.

source [file join [file dirname [info script]] check_common.tcl]

set corner $::env(CORNER)
require_file $::env(DATABASE)
require_file $::env(SPEF)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The SRAMs have no view at -40 C, so their -55 C view stands in.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros       {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set sram_corner  [string map {m40C m55C} $corner]

set libs [concat $platform_lib/sg13g2_stdcell_$corner.lib [lmap m $macros {string cat $sram_lib/ $m _ $sram_corner .lib}]]
foreach lib $libs {
  require_file $lib
  read_liberty $lib
}

# CAPTURE_SDC names other capture constraints, such as an older release's.
set capture_sdc $root/constraints/pseq_capture.sdc
if {[info exists ::env(CAPTURE_SDC)]} {
  set capture_sdc $::env(CAPTURE_SDC)
}
require_file $capture_sdc

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $capture_sdc
read_spef $::env(SPEF)

# Every line names the speed grade by its pattern period.
set label [format "%s, pat_clk %.1f ns" $corner [get_property [get_clocks pat_clk] period]]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Scan selects of the scan flops and test inputs of the clock gates, with the
# clock that each is timed on
set test_pins {}
foreach pin [get_pins -hierarchical */SCE] {
  lappend test_pins $pin
}
check [expr {[llength $test_pins] > 0}] "$label: [llength $test_pins] scan select and gate test inputs"

# ----------------------------------------------------------------------------
# Slack from the port
# ----------------------------------------------------------------------------

# The worst path to each endpoint of scan_en gives its slack and its clock.
# The endpoints are the test inputs and, through the SRAM hold, the macro
# enables.
set worst [dict create setup {Inf ""} hold {Inf ""}]
foreach {check_type kind} {max setup min hold} {
  set reached($kind) [dict create]
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $check_type \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    dict set reached($kind) $name [get_name [get_property $path endpoint_clock]]
    if {$slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack $name]
    }
  }
}

# Every test input has a setup path. Those on pat_clk have a hold path too.
# The host_clk ones are reached across from the pattern clock's budget, so
# they have the crossing's bound and no hold check.
set counts [dict create]
set untimed {}
foreach pin $test_pins {
  set name [get_full_name $pin]
  if {![dict exists $reached(setup) $name]} {
    lappend untimed "$name (setup)"
    continue
  }
  set clock [dict get $reached(setup) $name]
  dict incr counts $clock
  if {$clock eq "pat_clk" && ![dict exists $reached(hold) $name]} {
    lappend untimed "$name (hold)"
  }
}
dict for {clock count} $counts {
  puts [format "      %-9s %5d test inputs%s" $clock $count \
    [expr {$clock eq "pat_clk" ? ", setup and hold" : ", crossing bound only"}]]
}
check [expr {[llength $untimed] == 0 && [dict exists $counts pat_clk]}] \
  "$label: [llength $untimed] test inputs without their checks from scan_en [lrange $untimed 0 2]"
lassign [dict get $worst setup] slack name
check [expr {$name ne "" && $slack >= 0.0}] [format "%s: scan_en setup slack %.3f ns (%s)" $label $slack $name]
lassign [dict get $worst hold] slack name
check [expr {$name ne "" && $slack >= 0.0}] [format "%s: scan_en hold slack %.3f ns (%s)" $label $slack $name]

verdict "scan_en slack $label"
