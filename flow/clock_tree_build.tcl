# ============================================================================
# clock_tree_build.tcl    Fanout-8 clock trees built level by level
# ============================================================================

# Sourced by the clock tree hooks. A tree is built bottom up: the registers
# of a clock net are grouped eight at a time into leaf buffers, the leaves
# into the next level, and so on until eight or fewer nodes are left for
# the root. A clock gate joins the level whose nodes have as many cells
# below them as the gate has, so every register sits behind the same number
# of cells.

set ::tree_group_size 8

# Cells by the number of levels below them
set ::tree_cells {1 sg13g2_buf_8}
set ::tree_wide_cell sg13g2_buf_16

proc ::tree_cell {depth} {
  if {[dict exists $::tree_cells $depth]} {
    return [dict get $::tree_cells $depth]
  }
  return $::tree_wide_cell
}

# ----------------------------------------------------------------------------
# Nodes
# ----------------------------------------------------------------------------

# A node is {iterm x y depth}: the input pin that its driver connects to,
# where it stands, and the cells from that pin down to the registers.

# Clock gates, and the inverters that synthesis puts ahead of falling-edge
# registers, pass the clock on to registers of their own. Cells that the
# hooks created are not counted.
proc ::tree_is_gate {inst} {
  set cell [[$inst getMaster] getName]
  expr {[string match sg13g2_*lgcp_* $cell]
        || ([string match sg13g2_inv_* $cell] && ![string match clock_* [$inst getName]])}
}

proc ::tree_gate_output {inst} {
  foreach pin {GCLK Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      return $iterm
    }
  }
  error "clock_tree: [$inst getName] has no clock output"
}

proc ::tree_is_sink {iterm} {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  if {[$inst isBlock]} {
    return [string match *CLK $pin]
  }
  set cell [[$inst getMaster] getName]
  expr {([string match sg13g2_*df* $cell] && $pin eq "CLK")
        || ([string match sg13g2_dl* $cell] && [string match GATE* $pin])
        || ([::tree_is_gate $inst] && $pin in {CLK A})}
}

proc ::tree_node {iterm depth} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $depth
}

# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------

# Recursive bisection into groups of at most eight nodes. A cut along one
# side scores the width of the empty strip that it leaves, less a quarter
# of its distance from the median, and less twice the nodes' mean spacing
# where it does not fall on a multiple of eight and so leaves a group part
# full. The best cut wins, so rows of registers on either side of a macro
# never share a group, and without such a strip the cut is near the median
# across the longer side.
proc ::tree_cut {nodes index spacing} {
  set size $::tree_group_size
  set sorted [lsort -integer -index $index $nodes]
  set count [llength $sorted]
  set median [lindex $sorted [expr {$count / 2}] $index]
  set part_full [expr {2 * $spacing}]
  set best_score -Inf
  set best_cut [expr {$size * ((($count + $size - 1) / $size + 1) / 2)}]
  for {set cut 1} {$cut < $count} {incr cut} {
    set low  [lindex $sorted $cut-1 $index]
    set high [lindex $sorted $cut $index]
    set score [expr {($high - $low) - 0.25 * abs(($low + $high) / 2.0 - $median) - ($cut % $size ? $part_full : 0)}]
    if {$score > $best_score} {
      set best_score $score
      set best_cut $cut
    }
  }
  list $best_score [lrange $sorted 0 $best_cut-1] [lrange $sorted $best_cut end]
}

proc ::tree_groups {nodes {spacing {}}} {
  if {[llength $nodes] <= $::tree_group_size} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spacing eq ""} {
    set spacing [expr {max(10 * [[ord::get_db_block] getDbUnitsPerMicron], sqrt(double($width) * $height / [llength $nodes]))}]
  }
  set long  [::tree_cut $nodes [expr {$width >= $height ? 1 : 2}] $spacing]
  set short [::tree_cut $nodes [expr {$width >= $height ? 2 : 1}] $spacing]
  set strip [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set chosen [expr {[lindex $short 0] > [lindex $long 0] + $strip ? $short : $long}]
  concat [::tree_groups [lindex $chosen 1] $spacing] [::tree_groups [lindex $chosen 2] $spacing]
}

# The cuts balance counts, so an upper level can hold a group whose members
# lie across the die, such as a north-strip node among middle-band ones. Up
# to the last level of the leaves, members move or swap between groups while
# that shortens the wire from each group's buffer to its members.
set ::tree_refine_groups 200

# Up to the third level a buffer stands at the median of its members, which
# gives the least wire. Higher buffers drive few nodes far apart, and at the
# median of the dense south they sent the north strip's registers down and
# back up the die, so they stand at the centre of their members' box, which
# bounds the longest branch.
set ::tree_centre_depth 4

proc ::tree_place {nodes depth} {
  if {$depth >= $::tree_centre_depth} {
    return [::tree_centre $nodes]
  }
  ::tree_median $nodes
}

proc ::tree_wire {nodes depth} {
  if {[llength $nodes] == 0} {
    return 0
  }
  lassign [::tree_place $nodes $depth] x y
  set total 0
  foreach node $nodes {
    incr total [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
  }
  return $total
}

# A member's index, or -1 for none, so that a member can also just move
proc ::tree_choices {count} {
  set choices {-1}
  for {set index 0} {$index < $count} {incr index} {
    lappend choices $index
  }
  return $choices
}

proc ::tree_refine {groups depth} {
  set count [llength $groups]
  if {$count < 2 || $count > $::tree_refine_groups} {
    return $groups
  }
  set size $::tree_group_size
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set first  [lindex $groups $i]
        set second [lindex $groups $j]
        set before [expr {[::tree_wire $first $depth] + [::tree_wire $second $depth]}]
        set best_gain 0
        set best {}
        foreach a [::tree_choices [llength $first]] {
          foreach b [::tree_choices [llength $second]] {
            if {$a < 0 && $b < 0} continue
            set new_first  [expr {$a < 0 ? $first : [lreplace $first $a $a]}]
            set new_second [expr {$b < 0 ? $second : [lreplace $second $b $b]}]
            if {$b >= 0} { lappend new_first [lindex $second $b] }
            if {$a >= 0} { lappend new_second [lindex $first $a] }
            if {[llength $new_first] > $size || [llength $new_second] > $size
                || [llength $new_first] == 0 || [llength $new_second] == 0} continue
            set gain [expr {$before - [::tree_wire $new_first $depth] - [::tree_wire $new_second $depth]}]
            if {$gain > $best_gain} {
              set best_gain $gain
              set best [list $new_first $new_second]
            }
          }
        }
        if {$best ne ""} {
          lset groups $i [lindex $best 0]
          lset groups $j [lindex $best 1]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# A new cell that would stand in a macro or its keep-out moves out across
# the nearest edge, so that it stays on a row next to its loads.
proc ::tree_site {x y} {
  if {![info exists ::tree_macro_boxes]} {
    set block [ord::get_db_block]
    set halo [expr {14 * [$block getDbUnitsPerMicron]}]
    set ::tree_macro_boxes {}
    foreach inst [$block getInsts] {
      if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend ::tree_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
    set core [$block getCoreArea]
    set ::tree_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  }
  lassign $::tree_core core_x0 core_y0 core_x1 core_y1
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::tree_macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set ways {}
      if {$x0 > $core_x0} { lappend ways [list [expr {$x - $x0}] $x0 $y] }
      if {$x1 < $core_x1} { lappend ways [list [expr {$x1 - $x}] $x1 $y] }
      if {$y0 > $core_y0} { lappend ways [list [expr {$y - $y0}] $x $y0] }
      if {$y1 < $core_y1} { lappend ways [list [expr {$y1 - $y}] $x $y1] }
      lassign [lindex [lsort -real -index 0 $ways] 0] - x y
      set moved 1
    }
    if {!$moved} break
  }
  list $x $y
}

proc ::tree_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# One buffer for each group, driving its members, where ::tree_place puts it.
proc ::tree_level {groups depth prefix} {
  set master [::tree_cell $depth]
  set nodes {}
  foreach group $groups {
    lassign [::tree_place $group $depth] x y
    lassign [::tree_site $x $y] x y
    set inst [::tree_buffer $master ${prefix}_${depth}_[incr ::tree_count($prefix)] $x $y]
    set net [[$inst findITerm X] getNet]
    foreach node $group {
      set iterm [lindex $node 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend nodes [list [$inst findITerm A] $x $y $depth]
  }
  return $nodes
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The gate cell is weak, so it drives one wide buffer beside it, which takes
# over the top nodes of the gate's subtree. Both move to the centre of the
# nodes' box, so that the wide buffer drives short wires, and the gate's
# enable wire grows instead. Returns the cells added.
proc ::tree_gate_driver {gate name depth} {
  set gated_net [[::tree_gate_output $gate] getNet]
  set top [::tree_top $gated_net $depth]
  lassign [::tree_site {*}[::tree_centre $top]] x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
  set driver [::tree_buffer $::tree_wide_cell ${name}_driver [expr {$x + [[[ord::get_db] findMaster $::tree_wide_cell] getWidth] / 2}] $y]
  set net [[$driver findITerm X] getNet]
  foreach node $top {
    set iterm [lindex $node 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$driver findITerm A] connect $gated_net
  return 1
}

# Subtree of the registers on one net, whose driver keeps the top nodes.
# Gates on the net get their own subtrees first. Returns the number of
# cells from the net's driver output down to the registers.
proc ::tree_build {net prefix} {
  set registers {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![::tree_is_sink $iterm]} continue
    if {[::tree_is_gate [$iterm getInst]]} {
      set gate [$iterm getInst]
      set name ${prefix}_gate[incr ::tree_count(${prefix}_gate)]
      set below [::tree_build [[::tree_gate_output $gate] getNet] $name]
      incr below [::tree_gate_driver $gate $name $below]
      lappend gates [::tree_node $iterm [expr {$below + 1}]]
    } else {
      lappend registers [::tree_node $iterm 0]
    }
  }

  set depth 0
  set nodes $registers
  while 1 {
    foreach gate $gates {
      if {[lindex $gate 3] == $depth} {
        lappend nodes $gate
      }
    }
    set pending 0
    foreach gate $gates {
      if {[lindex $gate 3] > $depth} {
        incr pending
      }
    }
    if {[llength $nodes] <= $::tree_group_size && ($depth > 0 || [llength $nodes] == 0) && $pending == 0} break
    incr depth
    set nodes [::tree_level [::tree_refine [::tree_groups $nodes] $depth] $depth $prefix]
  }

  foreach node $nodes {
    set iterm [lindex $node 0]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  return $depth
}

# Buffers from a port's pin to a point, at most the given distance apart,
# with the last one at the point. The given nodes move from the port's net
# to the last buffer's net, which is returned.
proc ::tree_trunk {port_net x y spacing prefix nodes} {
  set block [ord::get_db_block]
  set box [[lindex [$port_net getBTerms] 0] getBBox]
  set margin [expr {20 * [$block getDbUnitsPerMicron]}]
  set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set start_y [expr {[$box yMin] > $y ? [$box yMin] - $margin : [$box yMax] + $margin}]
  set upright [expr {abs($start_y - $y)}]
  set length [expr {$upright + abs($start_x - $x)}]
  set steps [expr {max(1, int(ceil(double($length) / $spacing)))}]

  set loads [lmap node $nodes {lindex $node 0}]
  set driver_net $port_net
  for {set step 0} {$step <= $steps} {incr step} {
    set way [expr {$length * $step / double($steps)}]
    if {$way <= $upright} {
      set point [list $start_x [expr {round($start_y + ($y > $start_y ? $way : -$way))}]]
    } else {
      set point [list [expr {round($start_x + ($x > $start_x ? 1 : -1) * ($way - $upright))}] $y]
    }
    set inst [::tree_buffer $::tree_wide_cell ${prefix}_$step {*}[::tree_site {*}$point]]
    [$inst findITerm A] connect $driver_net
    set driver_net [[$inst findITerm X] getNet]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driver_net
  }
  return $driver_net
}

# Top nodes of a tree, the buffers and gates on its root net. The sinks
# have all moved below the first level by then.
proc ::tree_top {net depth} {
  set nodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([::tree_is_gate $inst] || [string match clock_tree_* [$inst getName]])} {
      lappend nodes [::tree_node $iterm $depth]
    }
  }
  return $nodes
}

# Median and centre of a set of nodes
proc ::tree_median {nodes} {
  set middle [expr {[llength $nodes] / 2}]
  list [lindex [lsort -integer [lmap node $nodes {lindex $node 1}]] $middle] \
       [lindex [lsort -integer [lmap node $nodes {lindex $node 2}]] $middle]
}

proc ::tree_centre {nodes} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# The buffers of one level change size until their registers arrive within
# the window of the level's late buffers at the slow corner, the 85th
# percentile of the buffers' mean arrivals. The tree above them is balanced by its cell counts
# only, and wire lengths and the gates' own delay differ, so an early leaf
# gets a smaller cell and a late one a larger. A buffer changes in one
# direction only, so the sizes settle, and one that is still early by twice
# the window at the smallest size gets a delay cell in front. The smallest
# cell, buf_2, drives four loads at most, because with eight its slew at
# the registers went over the sign-off limit of 150 ps at the typical
# corner. Returns the number of changes.
set ::tree_leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Mean late arrival at the registers below a tree buffer or a gate
proc ::tree_leaf_arrival {node} {
  set total 0.0
  set count 0
  set queue [list $node]
  while {$queue ne ""} {
    set queue [lassign $queue inst]
    set output [expr {[::tree_is_gate $inst] ? [::tree_gate_output $inst] : [$inst findITerm X]}]
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match clock_tree_* [$load getName]]} {
        lappend queue $load
        continue
      }
      set time [get_property [get_pins -quiet [$load getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {[string is double -strict $time]} {
        set total [expr {$total + $time}]
        incr count
      }
    }
  }
  expr {$count ? $total / $count : ""}
}

# A delay cell in front of a tree buffer that is already at its smallest
proc ::tree_pad {node master} {
  set input [$node findITerm A]
  set net [$input getNet]
  lassign [$node getLocation] x y
  set pad [::tree_buffer $master [$node getName]_pad $x $y]
  $input disconnect
  $input connect [[$pad findITerm X] getNet]
  [$pad findITerm A] connect $net
  return $pad
}

proc ::tree_balance_leaves {clock level window rounds} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp "^clock_tree_${clock}(_gate\[0-9\]+)?_${level}_\[0-9\]+\$" [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set changes 0
  for {set round 0} {$round < $rounds} {incr round} {
    set times {}
    foreach leaf $leaves {
      lappend times [::tree_leaf_arrival $leaf]
    }
    set known [lsort -real [lmap time $times {expr {$time eq "" ? [continue] : $time}}]]
    set target [lindex $known [expr {int(0.85 * ([llength $known] - 1))}]]
    set moved 0
    foreach leaf $leaves time $times {
      if {$time eq ""} continue
      set index [lsearch -exact $::tree_leaf_sizes [[$leaf getMaster] getName]]
      set name [$leaf getName]
      set loads [expr {[llength [[[$leaf findITerm X] getNet] getITerms]] - 1}]
      set smallest [expr {$loads > 4 ? 1 : 0}]
      if {$time < $target - 2 * $window && $index <= $smallest && ![info exists raised($name)] && ![info exists padded($name)]} {
        ::tree_pad $leaf [expr {$target - $time > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
        set padded($name) 1
        incr moved
        continue
      } elseif {$time < $target - $window && $index > $smallest && ![info exists raised($name)]} {
        incr index -1
        set lowered($name) 1
      } elseif {$time > $target + $window && $index < [llength $::tree_leaf_sizes] - 1 && ![info exists lowered($name)]} {
        incr index
        set raised($name) 1
      } else {
        continue
      }
      $leaf swapMaster [[ord::get_db] findMaster [lindex $::tree_leaf_sizes $index]]
      incr moved
    }
    puts [format "clock_tree: %s level %d, round %d, target %.3f ns, %d resized" $clock $level $round $target $moved]
    incr changes $moved
    if {$moved == 0} break
    estimate_parasitics -placement
  }
  return $changes
}
