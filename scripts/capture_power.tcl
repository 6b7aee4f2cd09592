# ============================================================================
# capture_power.tcl    Power of each scan capture cycle
# ============================================================================

# Run as: DATABASE=6_final.odb SPEF=typ.spef WINDOWS=folder INSTANCES=worst.tsv <layout tool> scripts/capture_power.tcl

source [file join [file dirname [info script]] check_common.tcl]

foreach name {DATABASE SPEF WINDOWS INSTANCES} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set windows_dir $::env(WINDOWS)
require_file $::env(DATABASE)
require_file $::env(SPEF)
require_file $windows_dir/windows.tsv
require_file $windows_dir/macro_edges.tsv

proc stop {text} {
  check 0 $text
  verdict "capture power"
}

# The dump must give activity to this share of the pins of the leaf cells
set min_coverage 0.95

# ----------------------------------------------------------------------------
# Windows and macro clock edges
# ----------------------------------------------------------------------------

proc read_table {path columns} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[lindex $lines 0] ne [join $columns \t]} {
    stop "unexpected header in $path"
  }
  lmap line [lrange $lines 1 end] { split $line \t }
}

set windows [read_table $windows_dir/windows.tsv {name kind pattern start_ns length_ns clock_period_ns file}]
set captures [lmap window $windows { if {[lindex $window 1] ne "capture"} continue; set window }]
set shift_window [lsearch -inline -index 1 $windows shift]
check [expr {[llength $captures] > 0 && $shift_window ne ""}] \
  "[llength $captures] capture windows and a shift window in $windows_dir/windows.tsv"

set period [lindex $captures 0 4]
foreach window $captures {
  if {[lindex $window 4] != $period} {
    stop "capture windows of different lengths ($period and [lindex $window 4] ns)"
  }
}

# Energy in pJ of the macro clock edges of each window, by instance
array set edge_energy {}
foreach row [read_table $windows_dir/macro_edges.tsv {window instance cell pin enables energy_pj}] {
  lassign $row window instance cell pin enables energy
  set key $window,$instance
  if {![info exists edge_energy($key)]} {
    set edge_energy($key) 0.0
  }
  set edge_energy($key) [expr {$edge_energy($key) + $energy}]
}

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros       {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

foreach lib [concat $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib [lmap m $macros {string cat $sram_lib/ $m _typ_1p20V_25C.lib}]] {
  require_file $lib
  read_liberty $lib
}

read_db $::env(DATABASE)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The clocks are defined only to find the cells whose outputs carry a clock
# (tree buffers, delay cells, inverters and clock gates), and are deleted
# before the activity is read. A defined clock would give every pin of its
# tree the clock's own rate in place of the dump's, which would charge the
# subtrees of closed clock gates and run tck, which stays low in capture.
create_clock -name pat_clk  -period 10.0 [get_ports pat_clk]
create_clock -name host_clk -period 16.0 [get_ports host_clk]
create_clock -name tck      -period 50.0 [get_ports tck]
set_propagated_clock [all_clocks]
set clock_instances {}
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend clock_instances $inst
      break
    }
  }
}
delete_clock [all_clocks]
check [expr {[llength $clock_instances] > 0}] "[llength $clock_instances] cells drive the clock trees"

# ----------------------------------------------------------------------------
# Leaf pins and macro clock pins
# ----------------------------------------------------------------------------

set leaf_pins {}
set macro_instances {}
set macro_clock_pins {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set pins [get_pins -of_objects $inst]
  lappend leaf_pins {*}$pins
  if {[lsearch -exact $macros $cell] >= 0} {
    lappend macro_instances $inst
    foreach pin $pins {
      if {[string match *_CLK [get_property $pin lib_pin_name]]} {
        lappend macro_clock_pins $pin
      }
    }
  }
}
check [expr {[llength $macro_instances] == 15 && [llength $macro_clock_pins] == 36}] \
  "[llength $macro_instances] macros with [llength $macro_clock_pins] clock pins"

# ----------------------------------------------------------------------------
# Power of one window
# ----------------------------------------------------------------------------

# Reads the window's dump, checks its cover of the leaf pins and returns the
# power in watts (total, clock trees, macros, macro clock edges) and the
# cover, with each macro clock pin at its edge energy in place of the tool's
# weighting.
proc window_power {window} {
  global windows_dir leaf_pins macro_clock_pins macro_instances clock_instances edge_energy min_coverage
  lassign $window name kind pattern start length period file

  # Activity read from an earlier window stays on its pins unless removed
  unset_power_activity -pins $leaf_pins
  sta::redirect_string_begin
  read_vcd -nets -scope scan_capture_tb/dut $windows_dir/$file
  set message [sta::redirect_string_end]

  set annotated 0
  set examples {}
  foreach pin $leaf_pins {
    set source [lindex [get_property $pin activity] 2]
    if {$source eq "vcd"} {
      incr annotated
    } elseif {[llength $examples] < 3} {
      lappend examples "[get_full_name $pin] ($source)"
    }
  }
  set coverage [expr {double($annotated) / [llength $leaf_pins]}]
  if {$coverage < $min_coverage} {
    puts "      [string trim $message]"
    foreach example $examples {
      puts "      not from the dump: $example"
    }
    stop "$name: the dump gives activity to $annotated of [llength $leaf_pins] leaf pins\
          ([format %.1f [expr {100.0 * $coverage}]]%), below [format %.0f [expr {100.0 * $min_coverage}]]%"
  }

  set macro_w 0.0
  if {$kind ne "capture"} {
    foreach pin $macro_clock_pins {
      if {[lindex [get_property $pin activity] 2] ne "vcd"} {
        stop "$name: [get_full_name $pin] keeps no activity from the dump"
      }
    }
  } else {
    set_power_activity -pins $macro_clock_pins -density 0 -duty 0
    foreach inst $macro_instances {
      set key $name,[get_full_name $inst]
      if {![info exists edge_energy($key)]} {
        stop "$name: no clock edge of macro [get_full_name $inst]"
      }
      set macro_w [expr {$macro_w + $edge_energy($key) * 1e-12 / ($length * 1e-9)}]
    }
  }

  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    stop "$name: the power groups cannot be read"
  }
  foreach value $groups {
    if {![string is double -strict $value]} {
      stop "$name: power value '$value' is no number"
    }
  }
  set total [expr {[lindex $groups 3] + $macro_w}]
  set macro [expr {[lindex $groups 19] + $macro_w}]
  set scene [sta::cmd_scene]
  set clock 0.0
  foreach inst $clock_instances {
    set clock [expr {$clock + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  if {!($total > 0.0)} {
    stop "$name: power $total W"
  }
  if {$kind eq "capture" && !($clock > 0.0)} {
    stop "$name: the clock trees draw nothing, so the window holds no capture edge"
  }
  list $total $clock $macro $macro_w $coverage
}

# ----------------------------------------------------------------------------
# Capture cycles
# ----------------------------------------------------------------------------

puts ""
puts "Capture cycles, $period ns from one step ahead of each capture edge"
puts [format "  %-12s %7s %10s %10s %9s %9s %9s %8s" window pattern start_ns energy_pj power_mw clock_mw macro_mw coverage]

set worst ""
set worst_power 0.0
set sum 0.0
foreach window $captures {
  lassign [window_power $window] total clock macro macro_w coverage
  lassign $window name kind pattern start
  puts [format "  %-12s %7d %10.3f %10.2f %9.3f %9.3f %9.3f %7.2f%%" $name $pattern $start \
    [expr {$total * $period * 1e3}] [expr {$total * 1e3}] [expr {$clock * 1e3}] [expr {$macro * 1e3}] \
    [expr {100.0 * $coverage}]]
  set sum [expr {$sum + $total}]
  if {$total > $worst_power} {
    set worst $window
    set worst_power $total
  }
}
set mean [expr {$sum / [llength $captures]}]

# ----------------------------------------------------------------------------
# Worst cycle by part, unit, cell type and instance
# ----------------------------------------------------------------------------

lassign [window_power $worst] total clock macro macro_w coverage
set worst_name [lindex $worst 0]

# Every leaf instance is listed, the macros with their edge energy added to
# the internal power. Parts, units (the first level of the instance name)
# and cell types are summed on the way.
set parts [dict create "clock trees" 0.0 registers 0.0 macros 0.0 "other logic" 0.0]
set units [dict create]
set cell_types [dict create]
set in_clock [dict create]
foreach inst $clock_instances {
  dict set in_clock [get_full_name $inst] 1
}
set sequential [dict create]

set handle [open $::env(INSTANCES) w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set listed 0.0
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage inst_total
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[info exists edge_energy($worst_name,$name)]} {
    set added [expr {$edge_energy($worst_name,$name) * 1e-12 / ($period * 1e-9)}]
    set internal   [expr {$internal + $added}]
    set inst_total [expr {$inst_total + $added}]
  }
  set listed [expr {$listed + $inst_total}]
  puts $handle "$name\t$cell\t$internal\t$switching\t$leakage\t$inst_total"

  if {![dict exists $sequential $cell]} {
    set lib_cell [get_lib_cells -quiet -of_objects $inst]
    dict set sequential $cell [expr {$lib_cell ne "" && [get_property $lib_cell is_sequential]}]
  }
  if {[dict exists $in_clock $name]} {
    set part "clock trees"
  } elseif {[lsearch -exact $macros $cell] >= 0} {
    set part macros
  } elseif {[dict get $sequential $cell]} {
    set part registers
  } else {
    set part "other logic"
  }
  dict set parts $part [expr {[dict get $parts $part] + $inst_total}]
  set unit [lindex [split $name .] 0]
  if {$unit eq $name} {
    set unit "(no unit in the name)"
  }
  dict set units $unit [expr {([dict exists $units $unit] ? [dict get $units $unit] : 0.0) + $inst_total}]
  dict set cell_types $cell [expr {([dict exists $cell_types $cell] ? [dict get $cell_types $cell] : 0.0) + $inst_total}]
}
close $handle
check [expr {abs($listed - $total) <= 1e-3 * $total}] \
  [format "instance powers add up to %.3f mW against %.3f mW, in %s" [expr {$listed * 1e3}] [expr {$total * 1e3}] \
    $::env(INSTANCES)]

puts ""
puts "Worst capture cycle $worst_name (pattern [lindex $worst 2]), power by part (mW)"
foreach part {"clock trees" registers macros "other logic"} {
  set value [dict get $parts $part]
  puts [format "  %-24s %9.3f %6.1f%%" $part [expr {$value * 1e3}] [expr {100.0 * $value / $total}]]
}
puts [format "  %-24s %9.3f" total [expr {$total * 1e3}]]
puts [format "  The macros hold %.3f mW of clock edges taken from Liberty at the enables sampled at the edge." \
  [expr {$macro_w * 1e3}]]

puts ""
puts "Worst capture cycle by unit, largest first (mW)"
foreach {unit value} [lrange [lsort -stride 2 -index 1 -real -decreasing $units] 0 19] {
  puts [format "  %-40s %9.3f %6.1f%%" $unit [expr {$value * 1e3}] [expr {100.0 * $value / $total}]]
}
puts ""
puts "Worst capture cycle by cell type, largest first (mW)"
foreach {cell value} [lrange [lsort -stride 2 -index 1 -real -decreasing $cell_types] 0 19] {
  puts [format "  %-40s %9.3f %6.1f%%" $cell [expr {$value * 1e3}] [expr {100.0 * $value / $total}]]
}

puts ""
puts [format "capture power: worst %.3f mW (%s, pattern %d, %.2f pJ), mean %.3f mW over %d cycles of %.3f ns" \
  [expr {$worst_power * 1e3}] [lindex $worst 0] [lindex $worst 2] [expr {$worst_power * $period * 1e3}] \
  [expr {$mean * 1e3}] [llength $captures] $period]
puts [format "capture power: clock trees %.3f mW at the worst, %.1f%%" [expr {$clock * 1e3}] \
  [expr {100.0 * $clock / $total}]]

# ----------------------------------------------------------------------------
# Shift with random data
# ----------------------------------------------------------------------------

# The SRAM enables are held low through shift, so the tool's own weighting
# of the macro clock pins holds there. The pins were zeroed for the last
# capture window and take the dump's activity again.
lassign [window_power $shift_window] shift_total shift_clock shift_macro
puts [format "shift power: %.3f mW over %.3f ns of random shift data, clock trees %.3f mW, macros %.3f mW" \
  [expr {$shift_total * 1e3}] [lindex $shift_window 4] [expr {$shift_clock * 1e3}] [expr {$shift_macro * 1e3}]]

verdict "capture power"
