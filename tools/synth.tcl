# ============================================================================
# synth.tcl    Synthesis of pseq to the slow IHP library
# ============================================================================
#
# Called from tools.mk as: gatesyn tools/synth.tcl NAME=VALUE ...
# with TOP, FILES (a file list), SDC, SDC_DIR, NETLIST, STAGES, REPORTS,
# TECH_LEF, STD_LIB, MACRO_LIBS, MACRO_LEFS and DONT_USE.

foreach word $argv {
  lassign [split $word =] key value
  set option($key) $value
}

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard-cell library comes first because it sets the time unit.
read_liberty $option(STD_LIB)
foreach lib $option(MACRO_LIBS) {
  read_liberty $lib
}

read_lef -tech $option(TECH_LEF)
foreach lef $option(MACRO_LEFS) {
  read_lef $lef
}

set_dont_use $option(DONT_USE)

# ----------------------------------------------------------------------------
# Register handling
# ----------------------------------------------------------------------------

# Keep every register of the RTL, constant and duplicate ones too, so that
# the sign-off comparison with the RTL pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set files {}
set list [open $option(FILES)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
close $list

read_rtl -top $option(TOP) -language 1800-2017 {*}$files
link_design $option(TOP)

read_sdc -read_dir $option(SDC_DIR) $option(SDC)

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $option(STAGES)

write_verilog -noattr $option(NETLIST)

report_cell_usage
report_design_area
report_wns -max
report_tns -max
