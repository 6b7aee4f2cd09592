# ============================================================================
# spare_cells.tcl    Spare cell groups beside the registers
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The flow sources this file inside a procedure, so the values that the
# procedures below read are global.
global registers_per_group spare_reach south_top lanes_top middle_top

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# One group holds what a metal-only fix of a control term, an enable, a
# select or a registered status bit needs.
set spare_mix {
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  nor2_1  sg13g2_nor2_1
  andor   sg13g2_a21o_1
  mux2    sg13g2_mux2_1
  inv_0   sg13g2_inv_2
  inv_1   sg13g2_inv_2
  buf     sg13g2_buf_8
  flop    sg13g2_dfrbp_1
  diode   sg13g2_antennanp
}
set tie_master     sg13g2_tielo
set tie_fanout     7
set group_width    16.0
set row_height     3.78

# A group for every 80 registers of a region, and more where a register
# would lie farther than the reach from every group. The reach is held 30 um
# inside the 200 um target, for the group's own half-size of about 14 um and
# the moves of legalizing.
set registers_per_group 80
set spare_reach         170.0

# ----------------------------------------------------------------------------
# Registers and regions
# ----------------------------------------------------------------------------

proc macro_boxes {block master_name} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# The bands are read off the macro rows: the south band below the lower
# dictionaries, the channels between the dictionary columns, the middle band
# up to the lowest bank, and the north area with the host column and TAP.
set south_top  Inf
set lanes_top  -Inf
foreach box [macro_boxes $block RM_IHPSG13_1P_256x32_c2_bm_bist] {
  set south_top [expr {min($south_top, [$box yMin] / double($dbu))}]
  set lanes_top [expr {max($lanes_top, [$box yMax] / double($dbu))}]
}
set middle_top Inf
foreach box [macro_boxes $block RM_IHPSG13_1P_1024x64_c2_bm_bist] {
  set middle_top [expr {min($middle_top, [$box yMin] / double($dbu))}]
}

proc region_of {y} {
  if {$y < $::south_top}  { return south }
  if {$y < $::lanes_top}  { return channels }
  if {$y < $::middle_top} { return middle }
  return north
}

set regions {south channels middle north}
foreach region $regions {
  set registers($region) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend registers([region_of $y]) [list $x $y]
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------

# The register nearest the median of a cluster is its site, so that a group
# never lands in a macro or a keep-out.
proc cluster_site {points} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set middle [expr {[llength $points] / 2}]
  set median_x [lindex $xs $middle]
  set median_y [lindex $ys $middle]
  set best {}
  set best_distance Inf
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Each region gets a group for every 80 registers or part of it. It is cut
# at its longer side in the ratio of the groups on each side, until every
# part holds one group.
proc cluster_sites {points count} {
  if {$count <= 1} {
    return [list [cluster_site $points]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set first_count [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first_count) / $count)}]
  concat [cluster_sites [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
         [cluster_sites [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

proc uncovered {points sites} {
  set left {}
  foreach point $points {
    lassign $point x y
    set covered 0
    foreach site $sites {
      lassign $site site_x site_y
      if {abs($x - $site_x) + abs($y - $site_y) <= $::spare_reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $point
    }
  }
  return $left
}

# Placement puts the groups beside the registers. After the repair that
# follows the clock tree, which moves registers along late paths, the flow
# sources this file again with spare_mode set to topup: the groups in place
# are kept, and registers that repair moved out of their reach get groups of
# their own.
global spare_mode
if {![info exists spare_mode]} {
  set spare_mode place
}

set sites {}
set all_registers {}
foreach region $regions {
  lappend all_registers {*}$registers($region)
}
set first_group 0

if {$spare_mode eq "place"} {
  foreach region $regions {
    if {[llength $registers($region)] == 0} continue
    set count [expr {([llength $registers($region)] + $registers_per_group - 1) / $registers_per_group}]
    set region_sites [cluster_sites $registers($region) $count]
    puts [format "spare_cells: %-8s %5d registers, %3d groups" $region \
      [llength $registers($region)] [llength $region_sites]]
    lappend sites {*}$region_sites
  }
} else {
  # Groups in place, at the centre of their cells
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> number]} continue
    set box [$inst getBBox]
    lappend members([scan $number %d]) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach number [lsort -integer [array names members]] {
    set xs {}
    set ys {}
    foreach {x0 y0 x1 y1} $members($number) {
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
    lappend sites [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
                        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
    set first_group [expr {max($first_group, $number + 1)}]
  }
}
set kept [llength $sites]

# Registers out of reach get groups of their own. Each new site is the
# register that reaches most of them, searched around the first one left.
set left [uncovered $all_registers $sites]
set added 0
while {[llength $left] > 0} {
  lassign [lindex $left 0] first_x first_y
  set best {}
  set best_count -1
  foreach candidate $left {
    lassign $candidate x y
    if {abs($x - $first_x) + abs($y - $first_y) > $spare_reach} continue
    set count [expr {[llength $left] - [llength [uncovered $left [list $candidate]]]}]
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  lappend sites $best
  set left [uncovered $left [list $best]]
  incr added
}
if {$spare_mode eq "place"} {
  puts "spare_cells: $added groups added for registers out of reach"
} else {
  puts "spare_cells: $kept groups in place, $added added for registers that repair moved out of reach"
}
set sites [lrange $sites [expr {$spare_mode eq "place" ? 0 : $kept}] end]

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# Detailed placement legalizes the cells next to their site.
proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set group $first_group
foreach site $sites {
  lassign $site site_x site_y
  set prefix [format "spare_g%03d" $group]
  set inputs {}
  set placed {}

  foreach {role master_name} $spare_mix {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    lappend placed $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
  }

  # Every input is tied low through the kit's tie cells, the flop's clock
  # and reset too, so the flop stays cleared and off the clock trees. The
  # diode's pin is tied as well, until a change moves it to a long net.
  set tie_count [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie_$tie]
    set net  [odb::dbNet_create $block ${prefix}_low_$tie]
    $net setSigType SIGNAL
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend placed $inst
  }

  # The group is centred on its site, in rows of about 16 um.
  set offset_x [expr {-$group_width / 2.0}]
  set offset_y [expr {-$row_height}]
  foreach inst $placed {
    place_at $inst [expr {$site_x + $offset_x}] [expr {$site_y + $offset_y}]
    set offset_x [expr {$offset_x + [[$inst getMaster] getWidth] / double($dbu)}]
    if {$offset_x > $group_width / 2.0} {
      set offset_x [expr {-$group_width / 2.0}]
      set offset_y [expr {$offset_y + $row_height}]
    }
    $inst setDoNotTouch 1
  }
  incr group
}

global_connect
puts "spare_cells: [expr {$group - $first_group}] groups inserted"
