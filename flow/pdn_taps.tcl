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
set grid       [$tech getManufacturingGrid]

# TopMetal2 straps of one net, lowest first, as {yMin yMax}.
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

# Taps per edge as fractions of the core width.
set taps {
  VDD south {0.10 0.50 0.90}
  VSS south {0.30 0.70}
  VDD north {0.30 0.70}
  VSS north {0.10 0.50 0.90}
}

foreach {net_name edge fractions} $taps {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set straps [straps_of $net $layer]
  if {$edge eq "south"} {
    lassign [lindex $straps 0] y0 y1
  } else {
    lassign [lindex $straps end] y0 y1
  }
  foreach fraction $fractions {
    # Centers snap to the manufacturing grid, or the deck flags the pin edges.
    set center [expr {round(([$core xMin] + $fraction * [$core dx]) / $grid) * $grid}]
    set half   [expr {round($tap_length * $dbu / 2)}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$center - $half}] $y0 [expr {$center + $half}] $y1
    $pin setPlacementStatus FIRM
  }
}
