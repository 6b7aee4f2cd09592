# ============================================================================
# pdn_edges.tcl    Row via stacks cleared beside the macro straps
# ============================================================================

# Where a TopMetal1 strap lies on a macro edge, the rows' via stacks up to it
# fall on or beside a Metal5 macro strap, whose own TopVia1 array they
# overlap. Those stacks are taken out. Their rails stay joined at every
# other strap, and the macro strap joins the TopMetal1 strap itself.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

set stack_layers [lmap name {Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]
set metal5    [$tech findLayer Metal5]
set clearance [expr {round(0.5 * $dbu)}]

# Metal5 straps of the macro grid, 4 um tall
set macro_straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal5 && [$box getDY] >= 3 * $dbu} {
        lappend macro_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc near_strap {box straps clearance} {
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {[$box xMax] + $clearance > $x0 && [$box xMin] - $clearance < $x1
        && [$box yMax] + $clearance > $y0 && [$box yMin] - $clearance < $y1} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getDY] >= 2 * $dbu} continue
      if {![$box isVia] && [$box getTechLayer] ni $stack_layers} continue
      if {[near_strap $box $macro_straps $clearance]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdn_edges: $removed via stack shapes removed beside macro straps"
