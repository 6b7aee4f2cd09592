# ============================================================================
# check_layout.tcl    Routed block against hold, tap and utilization targets
# ============================================================================

# Run as: DATABASE=6_final.odb <layout tool> scripts/check_layout.tcl

source [file join [file dirname [info script]] check_common.tcl]

require_file $::env(DATABASE)
read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set hold_area_limit 10.0
set taps_per_rail   5
set edge_band       50.0

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Hold repair names every buffer it inserts hold<N>, and no other step uses
# that prefix. Fill, antenna and tap cells are not counted as cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}

if {$cell_area <= 0.0} {
  check 0 "no standard cells in $::env(DATABASE)"
  verdict "layout check"
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "note  %d hold buffers (%s)" $hold_count \
  [join [lmap {name count} [lsort -stride 2 $hold_masters] {string cat $name " " $count}] ", "]]
check_pending hold_buffer_area [expr {$hold_share < $hold_area_limit}] \
  [format "hold buffers %.0f um2 of %.0f um2 standard-cell area, %.2f%% (limit %.0f%%)" \
     $hold_area $cell_area $hold_share $hold_area_limit]

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

set tm2     [$tech findLayer TopMetal2]
set die_x0  [$die xMin]
set die_y0  [$die yMin]
set die_x1  [$die xMax]
set die_y1  [$die yMax]
set band    [expr {round($edge_band * $dbu)}]

# A wire that joins a tap from outside needs its own width and the minimum
# spacing clear of the other rail, so that rail's metal is grown by both.
set clearance [expr {[$tm2 getSpacing] + [$tm2 getWidth] / 2}]

set taps        [dict create]
set strap_ends  [dict create]
set metal       [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    check 0 "no supply net $name"
    continue
  }
  dict set taps $name {}
  dict set strap_ends $name 0
  dict set metal $name {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $tm2} continue
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend metal $name $shape
        # The grid's own pins where each strap meets the west or east edge
        if {[$box xMin] <= $die_x0 || [$box xMax] >= $die_x1} {
          dict incr strap_ends $name
          continue
        }
        dict lappend taps $name $shape
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $tm2} continue
      dict lappend metal $name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

proc edge_of {shape} {
  global die_y0 die_y1 band
  lassign $shape x0 y0 x1 y1
  if {$y0 - $die_y0 <= $band} { return south }
  if {$die_y1 - $y1 <= $band} { return north }
  return inside
}

# Count and interleave
set on_edge [dict create north {} south {}]
foreach name [dict keys $taps] {
  set counts [dict create north 0 south 0 inside 0]
  foreach shape [dict get $taps $name] {
    set edge [edge_of $shape]
    dict incr counts $edge
    if {$edge ne "inside"} {
      lassign $shape x0 y0 x1 y1
      dict lappend on_edge $edge [list [expr {($x0 + $x1) / 2}] $name]
    }
  }
  set north [dict get $counts north]
  set south [dict get $counts south]
  set split [lsort -integer [list $north $south]]
  check [expr {$north + $south == $taps_per_rail && $split eq {2 3} && [dict get $counts inside] == 0}] \
    "$name has $south TopMetal2 taps on the south edge, $north on the north edge, [dict get $counts inside] elsewhere"
  puts "note  $name also has [dict get $strap_ends $name] TopMetal2 pins where its straps meet the west and east edges"
}

foreach edge {south north} {
  set order [lmap entry [lsort -integer -index 0 [dict get $on_edge $edge]] {lindex $entry 1}]
  set alternating [expr {[llength $order] > 1}]
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[lindex $order $i] eq [lindex $order [expr {$i - 1}]]} {
      set alternating 0
    }
  }
  check $alternating "taps along the $edge edge from the west: [join $order { }]"
}

# Access from outside the edge. The die is cut into cells at every edge of
# the other rail's grown metal, and the free cells are flooded from the
# row along the tap's edge.
proc reachable {obstacles target_edge tap} {
  global die_x0 die_y0 die_x1 die_y1
  set xs [list $die_x0 $die_x1]
  set ys [list $die_y0 $die_y1]
  foreach shape $obstacles {
    lassign $shape x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > $die_x0 && $x < $die_x1} { lappend xs $x }
    }
    foreach y [list $y0 $y1] {
      if {$y > $die_y0 && $y < $die_y1} { lappend ys $y }
    }
  }
  lassign $tap tx0 ty0 tx1 ty1
  foreach x [list $tx0 $tx1] { lappend xs $x }
  foreach y [list $ty0 $ty1] { lappend ys $y }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set columns [expr {[llength $xs] - 1}]
  set rows    [expr {[llength $ys] - 1}]

  set free [dict create]
  for {set i 0} {$i < $columns} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
    for {set j 0} {$j < $rows} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      set open 1
      foreach shape $obstacles {
        lassign $shape x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set open 0
          break
        }
      }
      if {$open} { dict set free "$i $j" 1 }
    }
  }

  set start_row [expr {$target_edge eq "north" ? $rows - 1 : 0}]
  set queue {}
  set seen [dict create]
  for {set i 0} {$i < $columns} {incr i} {
    if {[dict exists $free "$i $start_row"]} {
      lappend queue [list $i $start_row]
      dict set seen "$i $start_row" 1
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    lassign $cell i j
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    if {$x0 >= $tx0 && $x1 <= $tx1 && $y0 >= $ty0 && $y1 <= $ty1} {
      return 1
    }
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set next "[expr {$i + $di}] [expr {$j + $dj}]"
      if {[dict exists $free $next] && ![dict exists $seen $next]} {
        dict set seen $next 1
        lappend queue $next
      }
    }
  }
  return 0
}

set blocked {}
set tap_total 0
foreach name [dict keys $taps] {
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set obstacles {}
  foreach shape [dict get $metal $other] {
    lassign $shape x0 y0 x1 y1
    lappend obstacles [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                            [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  }
  foreach shape [dict get $taps $name] {
    set edge [edge_of $shape]
    if {$edge eq "inside"} continue
    incr tap_total
    if {![reachable $obstacles $edge $shape]} {
      lassign $shape x0 y0 x1 y1
      lappend blocked [format "%s %s x %.1f um" $name $edge [um [expr {($x0 + $x1) / 2}]]]
    }
  }
}
check_pending supply_taps [expr {[llength $blocked] == 0 && $tap_total > 0}] \
  "[expr {$tap_total - [llength $blocked]}] of $tap_total TopMetal2 taps reachable from outside their edge without crossing the other rail"
foreach item $blocked {
  puts "      behind the other rail: $item"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Taken as the floorplan check takes it at placement: every cell but fill,
# macros included, over the core.
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
check [expr {$core_area > 0.0 && $placed_area > 0.0}] \
  [format "final utilization %.1f%% of the %.0f um2 core (52%% at the start, held by the floorplan check)" \
     [expr {$core_area > 0.0 ? 100.0 * $placed_area / $core_area : 0.0}] $core_area]

verdict "layout check"
