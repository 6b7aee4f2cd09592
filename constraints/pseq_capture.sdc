# ============================================================================
# pseq_capture.sdc    Scan capture mode constraints
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set pattern_period 10.0
set host_period    16.0
set tap_period     50.0

create_clock -name pat_clk  -period $pattern_period [get_ports pat_clk]
create_clock -name host_clk -period $host_period    [get_ports host_clk]
create_clock -name tck      -period $tap_period     [get_ports tck]

set_clock_uncertainty -setup 0.30 [get_clocks pat_clk]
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
