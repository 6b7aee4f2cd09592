# ============================================================================
# clock_report.tcl    Clock arrivals of each tree at one corner
# ============================================================================

# Run as: DATABASE=6_final.odb SPEF=pseq_slow.spef CORNER=slow_1p08V_125C <layout tool> scripts/clock_report.tcl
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

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $root/constraints/pseq_func.sdc
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Arrivals at registers and macros
# ----------------------------------------------------------------------------

# Late arrival of the rising edge at the pin, with the constraints' derates,
# at every clock pin that the clock reaches. Every register cell of the kit
# samples on its pin's rising edge, so a register of the clock's falling edge
# sits behind an inverter and counts from the falling edge at half the period.
puts [format "%-9s %-16s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
set figures [dict create]
foreach clock {pat_clk host_clk tck} {
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set groups [dict create registers {} macros {}]
  foreach {option offset} [list -rise_clock 0.0 -fall_clock $half] {
    foreach pin [get_pins -of_objects [all_registers $option $clock -edge_triggered] -filter "direction==input"] {
      if {![get_property $pin is_clock]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        check 0 "$corner: no arrival at [get_full_name $pin]"
        continue
      }
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set group [expr {[string match RM_IHPSG13_* $cell] ? "macros" : "registers"}]
      dict lappend groups $group [expr {$arrival - $offset}]
    }
  }
  dict for {group values} $groups {
    if {[llength $values] == 0} continue
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-9s %-16s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $group [llength $values] \
      $low $mean $high [expr {$high - $low}]]
    dict set figures $clock $group [list $mean [expr {$high - $low}]]
  }
  check [expr {[llength [dict get $groups registers]] > 0}] "$corner: $clock reaches [llength [dict get $groups registers]] registers"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Purus-PSEQ Specification, section 7.2: the pattern clock's registers at a
# mean of 1.8 ns at most and within 0.331 ns of each other, the SRAM pins
# 0.6 to 1.0 ns ahead of them (0.2 ns at least at the fast corner), and the
# host clock's registers within 0.1 ns of their mean. The lower bound was
# 0.4 ns up to release 1.3; the bank read at 8.0 ns needs 0.6 (section 13.3).
if {[string match slow_* $corner]} {
  lassign [dict get $figures pat_clk registers] pattern_mean pattern_spread
  lassign [dict get $figures pat_clk macros] macro_mean
  lassign [dict get $figures host_clk registers] host_mean
  set lead [expr {$pattern_mean - $macro_mean}]
  set gap  [expr {$host_mean - $pattern_mean}]
  check_pending clock_latency [expr {$pattern_mean <= 1.8}] \
    [format "%s: pat_clk registers at a mean of %.3f ns, 1.8 ns at most" $corner $pattern_mean]
  check_pending clock_spread [expr {$pattern_spread <= 0.331}] \
    [format "%s: pat_clk registers spread over %.3f ns, 0.331 ns at most" $corner $pattern_spread]
  check_pending macro_lead [expr {$lead >= 0.6 && $lead <= 1.0}] \
    [format "%s: SRAM clock pins %.3f ns ahead of the registers, 0.6 to 1.0 ns" $corner $lead]
  check_pending host_balance [expr {abs($gap) <= 0.1}] \
    [format "%s: host_clk registers %.3f ns from the pat_clk registers' mean, 0.1 ns at most" $corner $gap]
}

if {[string match fast_* $corner]} {
  set lead [expr {[lindex [dict get $figures pat_clk registers] 0] - [lindex [dict get $figures pat_clk macros] 0]}]
  check_pending macro_lead_fast [expr {$lead >= 0.2}] \
    [format "%s: SRAM clock pins %.3f ns ahead of the registers, 0.2 ns at least" $corner $lead]
}

verdict "clock report, $corner"
