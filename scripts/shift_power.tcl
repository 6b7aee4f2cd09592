# ============================================================================
# shift_power.tcl    Power of the final netlist during scan shift
# ============================================================================

# Run as: DATABASE=6_final.odb SPEF=pseq_typ.spef VCD=window.vcd <layout tool> scripts/shift_power.tcl

source [file join [file dirname [info script]] check_common.tcl]

require_file $::env(DATABASE)
require_file $::env(SPEF)
require_file $::env(VCD)

# ----------------------------------------------------------------------------
# Typical corner in the shift mode
# ----------------------------------------------------------------------------

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros       {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

foreach lib [concat $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib [lmap m $macros {string cat $sram_lib/ $m _typ_1p20V_25C.lib}]] {
  require_file $lib
  read_liberty $lib
}

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $root/constraints/pseq_shift.sdc
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Activity from the dumped window
# ----------------------------------------------------------------------------

sta::redirect_string_begin
read_vcd -scope scan_shift_tb/dut $::env(VCD)
set annotation [sta::redirect_string_end]
puts $annotation

# Every cell output must take its activity from the dump, except those of
# the clock trees, which take it from the clock definitions of the mode.
set pins 0
set clock_pins 0
set default_pins 0
set examples {}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} continue
    incr pins
    set source [lindex [get_property $pin activity] 2]
    if {$source eq "clock"} {
      incr clock_pins
    } elseif {$source ne "vcd"} {
      incr default_pins
      if {[llength $examples] < 5} {
        lappend examples "[get_full_name $pin] ($source)"
      }
    }
  }
}
check [expr {$pins > 0 && $default_pins == 0}] \
  "$pins cell outputs: [expr {$pins - $clock_pins - $default_pins}] from the dump, $clock_pins on clock trees, $default_pins from neither"
foreach example $examples {
  puts "      from neither: $example"
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power

sta::redirect_string_begin
report_power
set text [sta::redirect_string_end]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]
    || ![string is double -strict $total]} {
  check 0 "power report cannot be read"
  verdict "shift power"
}
check [expr {$total > 0.0}] [format "shift power %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

verdict "shift power"
