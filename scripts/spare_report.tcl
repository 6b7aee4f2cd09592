# ============================================================================
# spare_report.tcl    Spare groups held to their count, reach and ties
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

require_file $::env(DATABASE)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set area_low   0.01
set area_high  0.03
set reach_max  200.0
set group_mix {
  nand2_0 sg13g2_nand2_1  nand2_1 sg13g2_nand2_1  nor2_0 sg13g2_nor2_1  nor2_1 sg13g2_nor2_1
  andor   sg13g2_a21o_1   mux2    sg13g2_mux2_1   inv_0  sg13g2_inv_2   inv_1  sg13g2_inv_2
  buf     sg13g2_buf_8    flop    sg13g2_dfrbp_1  diode  sg13g2_antennanp
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Spare cells and the standard-cell area
# ----------------------------------------------------------------------------

set cell_area  0.0
set spare_area 0.0
set registers  {}
set list_rows  {}
array set by_master {}
array set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[regexp {^spare_g([0-9]+)_(.+)$} $name - group role]} {
    set spare_area [expr {$spare_area + $area}]
    incr by_master([$master getName])
    lappend groups($group) [list $role $inst]
    lassign [center $inst] x y
    lappend list_rows [format "%s,%s,%s,%.2f,%.2f,%s" $name [$master getName] $group $x $y [$inst getOrient]]
  } elseif {[$master isSequential]} {
    lappend registers $inst
  }
}

set group_count [array size groups]
check [expr {$group_count > 0}] "$group_count spare groups"
foreach master_name [lsort [array names by_master]] {
  puts [format "      %-16s %5d" $master_name $by_master($master_name)]
}
set share [expr {$spare_area / $cell_area}]
check [expr {$share >= $area_low && $share <= $area_high}] \
  [format "spare area %.1f um2 of %.1f um2 of standard cells, %.2f%% (window 1%% to 3%%)" \
    $spare_area $cell_area [expr {100.0 * $share}]]

# ----------------------------------------------------------------------------
# Whole groups, tie-off and hold
# ----------------------------------------------------------------------------

# A group counts only with every cell of the mix, every input on one of its
# own tie nets, no output connected, and every cell fixed and do-not-touch.
set whole {}
set faults {}
foreach group [lsort [array names groups]] {
  array unset roles
  foreach entry $groups($group) {
    lassign $entry role inst
    set roles($role) $inst
  }
  set problems {}
  foreach {role master_name} $group_mix {
    if {![info exists roles($role)] || [[$roles($role) getMaster] getName] ne $master_name} {
      lappend problems "no $role"
    }
  }
  foreach entry $groups($group) {
    lassign $entry role inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend problems "$role [$inst getPlacementStatus]"
    }
    if {![$inst isDoNotTouch]} {
      lappend problems "$role not do-not-touch"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {$net eq "NULL" || ![string match spare_g${group}_low_* [$net getName]]} {
          lappend problems "$role/$pin not tied"
        }
      } elseif {[string match tie_* $role]} {
        if {$net eq "NULL" || [$net getName] ne "spare_g${group}_low_[string range $role 4 end]"} {
          lappend problems "$role/$pin drives no tie net"
        }
      } elseif {$net ne "NULL"} {
        lappend problems "$role/$pin connected to [$net getName]"
      }
    }
  }
  if {[llength $problems] == 0} {
    set xs {}
    set ys {}
    foreach entry $groups($group) {
      lassign [center [lindex $entry 1]] x y
      lappend xs $x
      lappend ys $y
    }
    lappend whole [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
                               [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  } else {
    lappend faults "g$group: [join [lrange $problems 0 3] {, }]"
  }
}
check [expr {[llength $faults] == 0}] \
  "[llength $whole] of $group_count groups whole, tied, open, fixed and do-not-touch [lrange $faults 0 3]"

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# A register's distance to a group is that to the group's farthest cell
# centre, so that every cell of the group lies within it.
set farthest 0.0
set farthest_name ""
set beyond 0
foreach inst $registers {
  lassign [center $inst] x y
  set nearest Inf
  foreach entry $whole {
    lassign $entry - x0 x1 y0 y1
    set nearest [expr {min($nearest, max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1)))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
  if {$nearest > $reach_max} {
    incr beyond
  }
}
check [expr {[llength $registers] > 0 && $beyond == 0}] \
  [format "%d registers, %d beyond %.0f um of a whole group, farthest %.1f um (%s)" \
    [llength $registers] $beyond $reach_max $farthest $farthest_name]

# ----------------------------------------------------------------------------
# Instance list
# ----------------------------------------------------------------------------

if {[info exists ::env(SPARE_LIST)]} {
  set output [open $::env(SPARE_LIST) w]
  puts $output "# Spare cells of the final layout, written by scripts/spare_report.tcl (make final)"
  puts $output "instance,master,group,x_um,y_um,orientation"
  puts $output [join [lsort $list_rows] \n]
  close $output
}

verdict "spare report"
