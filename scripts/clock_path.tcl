# ============================================================================
# clock_path.tcl    Clock path of chosen sinks, level by level
# ============================================================================

# Run as: DATABASE=6_final.odb SPEF=pseq_slow.spef CORNER=slow_1p08V_125C
#   [PINS="inst/CLK ..."] <layout tool> clock_path.tcl
# Without PINS, the earliest and latest register of pat_clk are taken.

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The SRAMs have no view at -40 C, so their -55 C view stands in.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros       {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set sram_corner  [string map {m40C m55C} $corner]

read_liberty $platform_lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
  read_liberty $sram_lib/${macro}_$sram_corner.lib
}

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $root/constraints/pseq_func.sdc
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Net figures
# ----------------------------------------------------------------------------

# Routed length from the wire, else half the perimeter of the pins' box
proc net_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    return [list [expr {[$wire getLength] / double($dbu)}] routed]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  list [expr {$span / double($dbu)}] box
}

proc arrival {pin edge} {
  set value [get_property [get_pins $pin] arrival_max_$edge]
  if {![string is double -strict $value]} {
    return 0.0
  }
  return $value
}

# Clock input of a cell on the tree
proc clock_input {inst} {
  foreach name {A CLK GATE_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && $iterm ne ""} {
      return $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Path from the port
# ----------------------------------------------------------------------------

# Levels from the port to the sink, each as
# {instance cell fanout length kind cell_delay wire_delay x y}
proc clock_levels {sink} {
  global block dbu
  set pin   [get_pins $sink]
  set inst  [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set edge  rise
  set load_arrival [arrival $sink $edge]
  set levels {}
  while 1 {
    set net    [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    set output "[$cell getName]/[[$driver getMTerm] getName]"
    set input  [clock_input $cell]
    set output_arrival [arrival $output $edge]
    if {[string match *inv* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set input_name "[$cell getName]/[[$input getMTerm] getName]"
    set input_arrival [arrival $input_name $edge]
    lassign [net_length $net] length kind
    lassign [$cell getLocation] x y
    set fanout [expr {[llength [$net getITerms]] - 1}]
    set levels [linsert $levels 0 [list [$cell getName] $master $fanout $length $kind \
      [expr {$output_arrival - $input_arrival}] [expr {$load_arrival - $output_arrival}] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set load_arrival $input_arrival
    set iterm $input
  }
  return [list $load_arrival $levels]
}

proc print_path {sink} {
  global corner
  lassign [clock_levels $sink] port_arrival levels
  puts ""
  puts [format "%s  %s  arrival %.3f ns" $corner $sink [arrival $sink rise]]
  puts [format "%-5s %-36s %-22s %6s %9s %-6s %7s %7s %7s %8s %8s" \
    level instance cell fanout length from cell_ns wire_ns stage_ns x y]
  set level 0
  set total [expr {$port_arrival}]
  foreach entry $levels {
    lassign $entry name master fanout length kind cell wire x y
    incr level
    set total [expr {$total + $cell + $wire}]
    puts [format "%-5d %-36s %-22s %6d %9.1f %-6s %7.3f %7.3f %7.3f %8.1f %8.1f" \
      $level $name $master $fanout $length $kind $cell $wire [expr {$cell + $wire}] $x $y]
  }
  puts [format "port wire %.3f ns, sum %.3f ns" $port_arrival $total]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

if {[info exists ::env(PINS)] && $::env(PINS) ne ""} {
  set sinks $::env(PINS)
} else {
  set earliest {}
  set latest   {}
  foreach pin [get_pins -of_objects [all_registers -rise_clock pat_clk -edge_triggered] -filter "direction==input"] {
    if {![get_property $pin is_clock]} continue
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} continue
    if {$earliest eq "" || $time < [lindex $earliest 1]} {
      set earliest [list [get_full_name $pin] $time]
    }
    if {$latest eq "" || $time > [lindex $latest 1]} {
      set latest [list [get_full_name $pin] $time]
    }
  }
  set sinks [list [lindex $earliest 0] [lindex $latest 0]]
}

foreach sink $sinks {
  print_path $sink
}
