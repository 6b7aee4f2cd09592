# ============================================================================
# global_place_hook.tcl    Scan stitching and spare cells after placement
# ============================================================================

set hook_dir [file dirname [info script]]

# Global placement can leave cells over a macro, and legalization then moves
# them out by up to 800 um (fail-log read data at 8.0 ns), which breaks the
# stitches made beside them. Such cells take their legal places before the
# chains are stitched; every other cell keeps its global place, from which
# legalization moves it by a few microns.
proc ::legalize_far_cells {limit} {
  set block [ord::get_db_block]
  set limit_dbu [expr {round($limit * [$block getDbUnitsPerMicron])}]
  set places {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    dict set places $inst [$inst getLocation]
  }
  detailed_placement
  set moved 0
  dict for {inst place} $places {
    lassign $place x y
    lassign [$inst getLocation] legal_x legal_y
    if {abs($legal_x - $x) + abs($legal_y - $y) > $limit_dbu} {
      incr moved
    } else {
      $inst setLocation $x $y
    }
  }
  puts "legalize_far_cells: $moved cells moved over $limit um to their legal places"
}
::legalize_far_cells 20.0
source [file join $hook_dir scan_stitch.tcl]
source [file join $hook_dir spare_cells.tcl]
