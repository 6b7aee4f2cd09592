# ============================================================================
# pdn_taps.tcl    Supply tap pins on the north and south straps
# ============================================================================

# Each rail is fed at five TopMetal2 taps, three on one edge and two on the
# other, interleaved with the other rail's taps along each edge.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set layer [$tech findLayer TopMetal2]
set core  [$block getCoreArea]

set tap_length 20.0
set tap_space  5.0
set grid       [$tech getManufacturingGrid]

# TopMetal2 straps of one net, lowest first, as {yMin yMax}
proc straps_of {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer || [$wire isVia]} continue
      lappend found [list [$wire yMin] [$wire yMax]]
    }
  }
  lsort -unique -integer -index 0 $found
}

proc edge_strap {net layer edge} {
  set straps [straps_of $net $layer]
  if {$edge eq "south"} {
    return [lindex $straps 0]
  }
  lindex $straps end
}

proc via_top {via} {
  set definition [$via getBlockVia]
  if {$definition eq "NULL"} {
    set definition [$via getTechVia]
  }
  $definition getTopLayer
}

# Opens a gap from x0 to x1 in the strap of a net between y0 and y1, and
# takes out the vias from TopMetal1 that reached the cut part.
proc cut_strap {net layer x0 x1 y0 y1} {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMax] <= $x0 || [$wire xMin] >= $x1} continue
      if {[$wire yMin] < $y0 || [$wire yMax] > $y1} continue
      if {[$wire isVia]} {
        if {[via_top $wire] eq $layer} {
          odb::dbSBox_destroy $wire
        }
        continue
      }
      if {[$wire getTechLayer] ne $layer} continue
      set type  [$wire getWireShapeType]
      set west  [$wire xMin]
      set east  [$wire xMax]
      odb::dbSBox_destroy $wire
      if {$west < $x0} {
        odb::dbSBox_create $swire $layer $west $y0 $x0 $y1 $type
      }
      if {$east > $x1} {
        odb::dbSBox_create $swire $layer $x1 $y0 $east $y1 $type
      }
    }
  }
}

# Taps per edge as fractions of the core width
set taps {
  VDD south {0.10 0.50 0.90}
  VSS south {0.30 0.70}
  VDD north {0.30 0.70}
  VSS north {0.10 0.50 0.90}
}

# On each edge one rail's strap lies outside the other's. A tap on the outer
# strap is a pin on it. A tap of the inner strap is a stub through a gap in
# the outer strap, with its pin in line with the outer taps, so that every tap
# is reached from outside the edge without crossing the other rail. The outer
# strap's pieces stay joined through the TopMetal1 straps below.
foreach {net_name edge fractions} $taps {
  set net   [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }

  lassign [edge_strap $net $layer $edge] y0 y1
  lassign [edge_strap $other $layer $edge] outer_y0 outer_y1
  set inner [expr {$edge eq "south" ? $y0 > $outer_y0 : $y0 < $outer_y0}]
  set swire [lindex [$net getSWires] 0]

  foreach fraction $fractions {
    # Centers snap to the manufacturing grid, or the deck flags the pin edges.
    set center [expr {round(([$core xMin] + $fraction * [$core dx]) / $grid) * $grid}]
    set half   [expr {round($tap_length * $dbu / 2)}]
    set pin_y0 $y0
    set pin_y1 $y1

    if {$inner} {
      set gap [expr {$half + round($tap_space * $dbu)}]
      cut_strap $other $layer [expr {$center - $gap}] [expr {$center + $gap}] $outer_y0 $outer_y1
      odb::dbSBox_create $swire $layer [expr {$center - $half}] [expr {min($y0, $outer_y0)}] \
        [expr {$center + $half}] [expr {max($y1, $outer_y1)}] STRIPE
      set pin_y0 $outer_y0
      set pin_y1 $outer_y1
    }

    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$center - $half}] $pin_y0 [expr {$center + $half}] $pin_y1
    $pin setPlacementStatus FIRM
  }
}
