# ============================================================================
# capture_ir.tcl    Static drop of both rails from instance powers
# ============================================================================

# Run as: DATABASE=6_final.odb INSTANCES=worst.tsv IR_DIR=folder <layout tool> scripts/capture_ir.tcl

source [file join [file dirname [info script]] check_common.tcl]

foreach name {DATABASE INSTANCES IR_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
require_file $::env(DATABASE)
require_file $::env(INSTANCES)
file mkdir $::env(IR_DIR)

# The specification's limit is 2% per rail at 1.25 times the power, which is
# 1.6% at the power itself. The grid is linear, so the drop at 1.25 times the
# power is 1.25 times the drop.
set supply    1.2
set scale     1.25
set limit_pct 1.6

# Five taps per rail
set tap_layer TopMetal2
set taps      5

# ----------------------------------------------------------------------------
# Database and libraries
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros       {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

foreach lib [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib [lmap m $macros {string cat $sram_lib/ $m _typ_1p20V_25C.lib}]] {
  require_file $lib
  read_liberty $lib
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Sheet and via resistances of the kit
# ----------------------------------------------------------------------------

# The database holds the layer resistances that the flow's RC settings left
# for wire estimates, so the grid takes the kit's own values from the
# technology LEF: ohms per square of each routing layer and ohms per cut.
# Only layer definitions count, not the layer lines inside via definitions.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
require_file $tech_lef
set lef [open $tech_lef]
set layer ""
set resistances {}
foreach line [split [read $lef] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\M} $line]} {
    set layer ""
  } elseif {$layer ne "" && ![dict exists $resistances $layer]
            && [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set resistances $layer $ohms
  }
}
close $lef
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if {![dict exists $resistances $name]} {
    check 0 "no resistance of $name in $tech_lef"
    verdict "capture drop"
  }
  set db_layer [$tech findLayer $name]
  puts [format "  %-10s %8.4f ohm in the kit, %8.4f in the database" $name [dict get $resistances $name] \
    [$db_layer getResistance]]
  $db_layer setResistance [dict get $resistances $name]
}

# ----------------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------------

set handle [open $::env(INSTANCES)]
set header [gets $handle]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  check 0 "unexpected header in $::env(INSTANCES)"
  verdict "capture drop"
}
set powers [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {![string is double -strict $total]} {
    check 0 "unparsed line in $::env(INSTANCES): $line"
    verdict "capture drop"
  }
  dict set powers $name $total
}
close $handle

# Every instance of the database takes its power from the list, and the
# list names no other.
set total_w 0.0
set missing {}
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $powers $name]} {
    lappend missing $name
    continue
  }
  set watts [dict get $powers $name]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total_w [expr {$total_w + $watts}]
  incr matched
}
check [expr {[llength $missing] == 0 && $matched == [dict size $powers]}] \
  "$matched of [llength [$block getInsts]] instances take a power from [dict size $powers] listed\
   ([llength $missing] missing[expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}])"
check [expr {$total_w > 0.0}] [format "listed power %.3f mW" [expr {$total_w * 1e3}]]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Each rail is fed only at its tap pins, the TopMetal2 pins on the north and
# south edges. A source is a square, so each pin is tiled with squares as
# wide as its shorter side. The grid's pins at the ends of its straps on the
# east and west edges, and on other layers, are left unfed, as they are in
# the chip.
proc write_sources {net_name volts path} {
  global block tap_layer dbu
  set die [$block getDieArea]
  set handle [open $path w]
  set count 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $tap_layer} continue
        set to_side    [expr {min([$box xMin] - [$die xMin], [$die xMax] - [$box xMax])}]
        set to_edge_ns [expr {min([$box yMin] - [$die yMin], [$die yMax] - [$box yMax])}]
        if {$to_side < $to_edge_ns} continue
        set size  [expr {min([$box getDX], [$box getDY])}]
        set tiles [expr {max(1, round(max([$box getDX], [$box getDY]) / double($size)))}]
        set step_x [expr {([$box getDX] - $size) / double(max(1, $tiles - 1))}]
        set step_y [expr {([$box getDY] - $size) / double(max(1, $tiles - 1))}]
        for {set tile 0} {$tile < $tiles} {incr tile} {
          set x [expr {([$box xMin] + $size / 2.0 + $tile * $step_x) / $dbu}]
          set y [expr {([$box yMin] + $size / 2.0 + $tile * $step_y) / $dbu}]
          puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr {$size / double($dbu)}] $volts]
        }
        incr count
      }
    }
  }
  close $handle
  return $count
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ----------------------------------------------------------------------------
# Drop of each rail
# ----------------------------------------------------------------------------

set results {}
foreach {rail volts} [list VDD $supply VSS 0.0] {
  set sources $::env(IR_DIR)/$rail.sources
  set count [write_sources $rail $volts $sources]
  check [expr {$count == $taps}] "$rail fed at $count $tap_layer taps, listed in $sources"
  if {$count == 0} {
    verdict "capture drop"
  }

  set voltages $::env(IR_DIR)/$rail.voltage.csv
  file delete $voltages
  analyze_power_grid -net $rail -vsrc $sources -voltage_file $voltages

  # Worst drop from the voltage at every instance pin of the rail
  if {![file exists $voltages]} {
    check 0 "$rail: no voltage file"
    verdict "capture drop"
  }
  set handle [open $voltages]
  gets $handle
  set worst 0.0
  set nodes 0
  while {[gets $handle line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict $value]} {
      check 0 "$rail: unparsed line in $voltages: $line"
      verdict "capture drop"
    }
    set drop [expr {abs($value - $volts)}]
    if {$drop > $worst} {
      set worst $drop
    }
    incr nodes
  }
  close $handle
  check [expr {$nodes > 0}] "$rail: $nodes pin voltages read"
  dict set results $rail $worst
}

puts ""
puts [format "Static drop at %.3f mW, in %% of %.2f V, against %.1f%% at the power and %.1f%% at %.2f times" \
  [expr {$total_w * 1e3}] $supply $limit_pct [expr {$limit_pct * $scale}] $scale]
puts [format "  %-5s %10s %10s %12s %8s" rail drop_mv drop_pct "at x$scale" verdict]
foreach rail {VDD VSS} {
  set drop [dict get $results $rail]
  set pct  [expr {100.0 * $drop / $supply}]
  set ok   [expr {$pct <= $limit_pct}]
  puts [format "  %-5s %10.3f %9.3f%% %11.3f%% %8s" $rail [expr {$drop * 1e3}] $pct [expr {$pct * $scale}] \
    [expr {$ok ? "meets" : "MISSES"}]]
  check $ok [format "%s drop %.3f%% at the power, %.3f%% at %.2f times, bar %.1f%% and %.1f%%" $rail $pct \
    [expr {$pct * $scale}] $scale $limit_pct [expr {$limit_pct * $scale}]]
}

verdict "capture drop"
