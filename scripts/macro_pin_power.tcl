# ============================================================================
# macro_pin_power.tcl    SRAM macro shift power by pin class
# ============================================================================

# Run as: DATABASE=6_final.odb SPEF=pseq_typ.spef VCD=window.vcd <layout tool> scripts/macro_pin_power.tcl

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

set macro_libs {}
foreach macro $macros {
  dict set macro_libs $macro $sram_lib/${macro}_typ_1p20V_25C.lib
}

foreach lib [concat $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib [dict values $macro_libs]] {
  require_file $lib
  read_liberty $lib
}

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $root/constraints/pseq_shift.sdc
read_spef $::env(SPEF)

read_vcd -scope scan_shift_tb/dut $::env(VCD)

# ----------------------------------------------------------------------------
# Internal energy and leakage from the macro Liberty
# ----------------------------------------------------------------------------

# Each internal_power group of a pin is kept as {when rise fall} in pJ, with
# an empty when for an unconditional group. Range pins such as
# A_ADDR[9:0] are expanded to their bits.
proc read_macro_liberty {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file

  set energy_scale 1e-12
  set leakage_scale 1e-9
  set voltage 0.0
  set leakage 0.0
  set groups {}
  set stack {}
  foreach line $lines {
    if {[regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $line -> value unit]} {
      set energy_scale [expr {$value * [dict get {ff 1e-15 pf 1e-12} [string tolower $unit]]}]
    } elseif {[regexp {leakage_power_unit\s*:\s*"?([0-9.]+)(\w+)"?} $line -> value unit]} {
      set leakage_scale [expr {$value * [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3} $unit]}]
    } elseif {[regexp {nom_voltage\s*:\s*([0-9.]+)} $line -> value]} {
      set voltage $value
    } elseif {[regexp {^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set leakage $value
    }

    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
      lappend stack [list $group $name]
      if {$group eq "internal_power"} {
        set power [dict create when "" rise "" fall ""]
      } elseif {$group in {rise_power fall_power} && $name ne "scalar"
                && [lindex $stack end-1 0] eq "internal_power"} {
        error "$path: table internal power on [lindex $stack end-2 1]"
      }
    } elseif {[lindex $stack end 0] eq "internal_power"
              && [regexp {^\s*when\s*:\s*"([^"]*)"} $line -> when]} {
      dict set power when $when
    } elseif {[lindex $stack end 0] in {rise_power fall_power}
              && [lindex $stack end-1 0] eq "internal_power"
              && [regexp {values\s*\(\s*"?\s*([-0-9.eE+]+)\s*"?\s*\)} $line -> value]} {
      dict set power [string range [lindex $stack end 0] 0 3] $value
    }

    foreach brace [regexp -all -inline {\}} $line] {
      lassign [lindex $stack end] group name
      set stack [lrange $stack 0 end-1]
      if {$group ne "internal_power"} continue
      set owner [lindex $stack end 1]
      foreach edge {rise fall} {
        if {[dict get $power $edge] eq ""} {
          error "$path: internal power of $owner has no $edge value"
        }
      }
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $owner -> bus high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict lappend groups "$bus\[$bit\]" [dict values $power]
        }
      } else {
        dict lappend groups $owner [dict values $power]
      }
    }
  }

  dict create groups $groups energy_scale $energy_scale \
    leakage [expr {$leakage * $leakage_scale}] voltage $voltage
}

# Duty of a when condition with its pins taken as independent, which is how
# the power check weighs it.
proc when_duty {when duties} {
  if {$when eq ""} {
    return 1.0
  }
  if {![regexp {^[A-Za-z0-9_ ()!&|]+$} $when]} {
    error "when condition not read: $when"
  }
  set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $when]]
  set test [string map {& && | ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $when {$value(&)}]]
  set total 0.0
  for {set state 0} {$state < (1 << [llength $names])} {incr state} {
    set weight 1.0
    set bit 0
    foreach name $names {
      set value($name) [expr {($state >> $bit) & 1}]
      set duty [dict get $duties $name]
      set weight [expr {$weight * ($value($name) ? $duty : 1.0 - $duty)}]
      incr bit
    }
    if {[expr [subst -nocommands $test]]} {
      set total [expr {$total + $weight}]
    }
  }
  return $total
}

proc pin_class {name} {
  switch -regexp -- $name {
    {^[AB]_(BIST_)?CLK$}           {return clock}
    {^[AB]_(BIST_)?ADDR\[}         {return address}
    {^[AB]_(BIST_)?DIN\[}          {return "data in"}
    {^[AB]_(BIST_)?BM\[}           {return "write mask"}
    {^[AB]_[MWR]EN$}               {return enables}
    {^[AB]_BIST_(EN|MEN|WEN|REN)$} {return "BIST enables"}
    {^[AB]_DOUT\[}                 {return outputs}
    {^[AB]_DLY$}                   {return "delay select"}
  }
  return other
}

set liberty {}
dict for {macro path} $macro_libs {
  dict set liberty $macro [read_macro_liberty $path]
}

# ----------------------------------------------------------------------------
# Power check figure for the macros
# ----------------------------------------------------------------------------

set macro_cells [get_cells * -filter "ref_name=~RM_IHPSG13_*"]
check [expr {[llength $macro_cells] > 0}] "[llength $macro_cells] SRAM macros"

sta::redirect_string_begin
report_power -instances $macro_cells -digits 4
set text [sta::redirect_string_end]
puts $text

set tool_power {}
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
      && [string is double -strict $total]} {
    dict set tool_power [string map {\\ ""} $name] [list $internal $switching $leakage $total]
  }
}
check [expr {[dict size $tool_power] == [llength $macro_cells]}] \
  "power report gives [dict size $tool_power] of [llength $macro_cells] macros"

# ----------------------------------------------------------------------------
# Pin classes
# ----------------------------------------------------------------------------

set classes {clock address "data in" "write mask" enables "BIST enables" outputs "delay select" other}

# Test runs only: PIN_CLASS_LEFT_OUT names a class that the sum leaves out,
# so that the comparison with the power check can be shown to fail.
set left_out [expr {[info exists ::env(PIN_CLASS_LEFT_OUT)] ? $::env(PIN_CLASS_LEFT_OUT) : ""}]
if {$left_out ne "" && $left_out ni $classes} {
  error "PIN_CLASS_LEFT_OUT must be one of: [join $classes {, }]"
}

set no_activity {}
set instances {}
set instance_macro {}

foreach cell $macro_cells {
  set macro [get_property $cell ref_name]
  set instance [get_full_name $cell]
  dict incr instances $macro
  dict set instance_macro $instance $macro
  set groups [dict get $liberty $macro groups]
  set energy_scale [dict get $liberty $macro energy_scale]
  set voltage [dict get $liberty $macro voltage]

  set duties {}
  set activities {}
  foreach pin [get_pins -of_objects $cell] {
    set activity [get_property $pin activity]
    dict set activities [get_name $pin] [list $pin $activity]
    dict set duties [get_name $pin] [lindex $activity 1]
  }

  dict for {name entry} $activities {
    lassign $entry pin activity
    lassign $activity density duty source
    if {$source ni {vcd clock constant}} {
      lappend no_activity "$instance/$name ($source)"
      continue
    }
    set class [pin_class $name]
    if {$class eq $left_out} {
      continue
    }

    set energy 0.0
    foreach group [expr {[dict exists $groups $name] ? [dict get $groups $name] : {}}] {
      lassign $group when rise fall
      set share [expr {($rise + $fall) / 2.0 * [when_duty $when $duties] * $energy_scale}]
      set energy [expr {$energy + $share}]
      if {$class eq "clock" && $share > 0.0} {
        set state [list $macro $when]
        if {![info exists clock_states($state)]} {
          set clock_states($state) 0.0
        }
        set clock_states($state) [expr {$clock_states($state) + $share * $density}]
      }
    }
    set power [expr {$energy * $density}]

    # Nets driven by the macro outputs are charged to the macro as switching.
    if {[get_property $pin direction] eq "output" && $density > 0.0} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set load [sta::Net_capacitance $net [sta::cmd_corner] max]
        set power [expr {$power + 0.5 * $load * $voltage * $voltage * $density}]
      }
    }

    set key [list $macro $class]
    if {![info exists sums($key)]} {
      set sums($key) {0 0.0 0.0}
    }
    lassign $sums($key) count rate sum
    set sums($key) [list [incr count] [expr {$rate + $density}] [expr {$sum + $power}]]
  }
}

# Leakage is the Liberty's cell figure for each instance.
dict for {macro count} $instances {
  set sums([list $macro leakage]) [list $count 0.0 [expr {$count * [dict get $liberty $macro leakage]}]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set line [string repeat - 86]
puts ""
puts "Shift power of the SRAM macros by pin class"
puts $line
puts [format "%-32s %-13s %6s %12s %12s %8s" Macro Class Pins "Toggles/us" "pJ/toggle" mW]
puts $line

set total_classes 0.0
set total_tool 0.0
set class_totals {}
dict for {macro count} $instances {
  set macro_sum 0.0
  foreach class [concat $classes leakage] {
    if {![info exists sums([list $macro $class])]} continue
    lassign $sums([list $macro $class]) pins rate power
    if {$class eq "leakage"} {
      puts [format "%-32s %-13s %6d %12s %12s %8.4f" $macro $class $pins - - [expr {$power * 1e3}]]
    } else {
      set energy [expr {$rate > 0.0 ? $power / $rate * 1e12 : 0.0}]
      puts [format "%-32s %-13s %6d %12.2f %12.4f %8.4f" $macro $class $pins \
        [expr {$rate / $pins * 1e-6}] $energy [expr {$power * 1e3}]]
    }
    set macro_sum [expr {$macro_sum + $power}]
    dict set class_totals $class [expr {([dict exists $class_totals $class] ? [dict get $class_totals $class] : 0.0) + $power}]
  }

  set macro_tool 0.0
  dict for {instance figures} $tool_power {
    if {[dict get $instance_macro $instance] eq $macro} {
      set macro_tool [expr {$macro_tool + [lindex $figures 3]}]
    }
  }
  puts [format "%-32s %-13s %6s %12s %12s %8.4f" $macro "sum, $count inst" "" "" "" [expr {$macro_sum * 1e3}]]
  puts [format "%-32s %-13s %6s %12s %12s %8.4f" $macro "power check" "" "" "" [expr {$macro_tool * 1e3}]]
  puts $line
  set total_classes [expr {$total_classes + $macro_sum}]
  set total_tool [expr {$total_tool + $macro_tool}]
}

foreach class [concat $classes leakage] {
  if {[dict exists $class_totals $class]} {
    puts [format "%-32s %-13s %6s %12s %12s %8.4f" "all macros" $class "" "" "" [expr {[dict get $class_totals $class] * 1e3}]]
  }
}
puts $line

# ----------------------------------------------------------------------------
# Clock pin states
# ----------------------------------------------------------------------------

puts ""
puts "Clock pin power by when condition, summed over each macro type"
puts $line
puts [format "%-32s %-44s %8s" Macro When mW]
puts $line
foreach state [lsort [array names clock_states]] {
  lassign $state macro when
  puts [format "%-32s %-44s %8.4f" $macro [regsub -all {\s+} $when " "] [expr {$clock_states($state) * 1e3}]]
}
if {[array size clock_states] == 0} {
  puts "no clock pin state is charged"
}
puts $line
puts ""

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check [expr {[llength $no_activity] == 0}] \
  "[llength $no_activity] macro pins without activity from the dump, the clocks or a constant"
foreach example [lrange $no_activity 0 9] {
  puts "      no activity: $example"
}

set difference [expr {$total_tool > 0.0 ? abs($total_classes - $total_tool) / $total_tool : 1.0}]
check [expr {$total_tool > 0.0 && $difference <= 0.10}] [format \
  "pin classes %.4f mW against the power check's %.4f mW for the macros (%.1f%%, limit 10%%)" \
  [expr {$total_classes * 1e3}] [expr {$total_tool * 1e3}] [expr {$difference * 100.0}]]

verdict "macro pin power"
