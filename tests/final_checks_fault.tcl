# ============================================================================
# final_checks_fault.tcl    Finishing step's last stops on a damaged copy
# ============================================================================

# Run as: DATABASE=6_final.odb SDC=func.sdc FAULT=antenna|slack RESULTS_DIR=DIR <layout tool> tests/final_checks_fault.tcl

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(DATABASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Modes as the finishing step reads them
# ----------------------------------------------------------------------------

# The stock flow reads the constraints ahead of the step, which reads them
# again as its functional mode.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_sdc -mode func $::env(SDC)
read_sdc -mode shift [file join [file dirname $::env(PSEQ_SDC)] pseq_shift.sdc]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode capture [file join [file dirname $::env(PSEQ_SDC)] pseq_capture.sdc]
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIB_FILES)
define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES)

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# The router's repair diodes are taken off one at a time, in name order,
# until a net is left that fails the antenna rule without its diode. The
# spare groups' own diodes stay.
switch -- $::env(FAULT) {
  antenna {
    set diodes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![string match spare_* [$inst getName]]} {
        lappend diodes [$inst getName]
      }
    }
    set removed 0
    set violating ""
    foreach name [lsort $diodes] {
      set inst [$block findInst $name]
      set net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          set net [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      if {$net ne "" && [check_antennas -net $net] > 0} {
        set violating $net
        break
      }
    }
    if {$violating eq ""} {
      puts "final_checks_fault: no net fails without its diode, [llength $diodes] diodes removed"
      exit 2
    }
    puts "final_checks_fault: $removed of [llength $diodes] repair diodes removed, net $violating fails the antenna rule"
  }
  slack {
    puts "final_checks_fault: constraints $::env(SDC), pattern clock period [get_property [get_clocks pat_clk] period] ns"
  }
  default {
    puts "final_checks_fault: FAULT must be antenna or slack"
    exit 2
  }
}

source [file join [file dirname [info script]] .. flow final_checks.tcl]
puts "final_checks_fault: the last stops passed"
