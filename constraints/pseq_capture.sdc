# ============================================================================
# pseq_capture.sdc    Scan capture mode constraints
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Pattern period of the speed grade: 10.0 ns for the 100 MHz part, or the
# value of PATTERN_PERIOD_NS, which the 125 MHz sign-off modes and the flow
# set to 8.0. The crossing and reset bounds follow it.
if {[info exists ::env(PATTERN_PERIOD_NS)]} {
  set grade_period $::env(PATTERN_PERIOD_NS)
} else {
  set grade_period 10.0
}

set pattern_period $grade_period
set host_period    16.0
set tap_period     50.0

create_clock -name pat_clk  -period $pattern_period [get_ports pat_clk]
create_clock -name host_clk -period $host_period    [get_ports host_clk]
create_clock -name tck      -period $tap_period     [get_ports tck]

# Setup uncertainty of the pattern clock, 3% of its period
set_clock_uncertainty -setup [expr {0.03 * $pattern_period}] [get_clocks pat_clk]
set_clock_uncertainty -setup 0.48 [get_clocks host_clk]
set_clock_uncertainty -setup 1.50 [get_clocks tck]
set_clock_uncertainty -hold  0.05 [get_clocks {pat_clk host_clk tck}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# test_mode is the TAP's registered SCAN_MODE output. It is named at the
# flop's pin because sign-off reads the layout flat.
set test_mode_pin [get_pins {u_tap.test_mode$_DFF_PN0_/Q}]

# Capture runs with the TAP in SCAN_MODE, so that the port resets drive every
# clear. scan_en stays free and is timed from its port budget, so its fall
# ahead of the capture edge and its rise after it are both checked at every
# scan select and clock-gate test input.
# The flow leaves test_mode free too (TEST_PINS_FREE), so that scan paths get
# repair.
if {![info exists ::env(TEST_PINS_FREE)]} {
  set_case_analysis 1 $test_mode_pin
}

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

set link_clocks_related 0

source [file join $constraints_dir pseq_ports.sdc]
source [file join $constraints_dir pseq_crossings.sdc]
