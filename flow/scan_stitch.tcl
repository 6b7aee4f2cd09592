# ============================================================================
# scan_stitch.tcl    Scan chains stitched in placement order
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count     16
set ::stitch_limit  200.0
set ::stitch_margin 180.0

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

# The domain is the clock port reached from the clock pin back through
# buffers, inverters and clock gates.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return unknown
}

proc center_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set domain [clock_port_of [$inst findITerm CLK]]
  if {$domain eq "unknown"} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  lassign [center_of $inst] x y
  dict lappend domains $domain [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Placement order
# ----------------------------------------------------------------------------

# Each step goes to the nearest flop not yet taken, searched in rings of
# buckets around the last one. Each walk starts where the last one ended,
# and the first in the south-west corner.
set ::bucket_size 25.0

proc nearest {buckets_name x y {take 1}} {
  upvar $buckets_name buckets
  set bucket_size $::bucket_size
  set column [expr {int($x / $bucket_size)}]
  set row    [expr {int($y / $bucket_size)}]
  set best {}
  set best_distance Inf
  for {set ring 0} {$ring < 200} {incr ring} {
    if {$best ne "" && ($ring - 1) * $bucket_size > $best_distance} break
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists buckets($i,$j)]} continue
        foreach entry $buckets($i,$j) {
          set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
          if {$distance < $best_distance} {
            set best $entry
            set best_distance $distance
            set best_key "$i,$j"
          }
        }
      }
    }
  }
  if {!$take} {
    return $best
  }
  set index [lsearch -exact $buckets($best_key) $best]
  set buckets($best_key) [lreplace $buckets($best_key) $index $index]
  if {[llength $buckets($best_key)] == 0} {
    unset buckets($best_key)
  }
  return $best
}

proc fill_buckets {buckets_name entries domain} {
  upvar $buckets_name buckets
  foreach entry $entries {
    lassign $entry inst x y
    lappend buckets([expr {int($x / $::bucket_size)}],[expr {int($y / $::bucket_size)}]) \
      [list $inst $x $y $domain]
  }
}

# Flops that stitches within the reach join, largest group first
proc reach_groups {entries reach} {
  set index 0
  foreach entry $entries {
    lassign $entry - x y
    lappend cells([expr {int($x / $reach)}],[expr {int($y / $reach)}]) $index
    incr index
  }
  set groups {}
  for {set seed 0} {$seed < [llength $entries]} {incr seed} {
    if {[info exists taken($seed)]} continue
    set taken($seed) 1
    set queue [list $seed]
    for {set head 0} {$head < [llength $queue]} {incr head} {
      lassign [lindex $entries [lindex $queue $head]] - x y
      set column [expr {int($x / $reach)}]
      set row    [expr {int($y / $reach)}]
      for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
        for {set j [expr {$row - 1}]} {$j <= $row + 1} {incr j} {
          if {![info exists cells($i,$j)]} continue
          set left {}
          foreach other $cells($i,$j) {
            if {[info exists taken($other)]} continue
            lassign [lindex $entries $other] - other_x other_y
            if {abs($other_x - $x) + abs($other_y - $y) <= $reach} {
              set taken($other) 1
              lappend queue $other
            } else {
              lappend left $other
            }
          }
          set cells($i,$j) $left
        }
      }
    }
    lappend groups [list [llength $queue] [lmap k $queue {lindex $entries $k}]]
  }
  lmap group [lsort -integer -decreasing -index 0 $groups] {lindex $group 1}
}

# A group that no stitch within the margin joins to the rest of its domain
# can only be left at a chain cut or at a change of domain. Such an island
# is walked first, where the open start of the order takes one end, and its
# walk ends beside another domain, which follows. This costs one more domain
# change, and so one more lockup latch.
set islands {}
set walks {}
set late_walks {}
foreach domain [lsort [dict keys $domains]] {
  set groups [reach_groups [dict get $domains $domain] $::stitch_margin]
  foreach group [lrange $groups 1 end] {
    lappend islands [list $domain $group]
  }
  if {[llength $groups] > 1} {
    lappend late_walks [list $domain [lindex $groups 0] {}]
  } else {
    lappend walks [list $domain [lindex $groups 0] {}]
  }
}

# Island ends. The exit is the flop within the margin of another domain that
# lies farthest from the island's center, and the walk starts at the flop
# farthest from the exit and leaves the exit for last.
set island_walks {}
foreach island $islands {
  lassign $island domain group
  array unset buckets
  foreach other [dict keys $domains] {
    if {$other ne $domain} {
      fill_buckets buckets [dict get $domains $other] $other
    }
  }
  set center_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
  set center_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
  set exit {}
  set exit_distance -1.0
  foreach entry $group {
    lassign $entry - x y
    if {[array size buckets] == 0} break
    lassign [nearest buckets $x $y 0] - other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) > $::stitch_margin} continue
    set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
    if {$distance > $exit_distance} {
      set exit $entry
      set exit_distance $distance
    }
  }
  set start [lindex $group 0]
  if {$exit ne ""} {
    lassign $exit - exit_x exit_y
    set far -1.0
    foreach entry $group {
      lassign $entry - x y
      set distance [expr {abs($exit_x - $x) + abs($exit_y - $y)}]
      if {$distance > $far} {
        set start $entry
        set far $distance
      }
    }
  }
  lappend island_walks [list $domain $group $start $exit]
}

set ordered {}
set x 0.0
set y 0.0
foreach walk [concat $island_walks $walks $late_walks] {
  lassign $walk domain group start exit
  if {$exit ne ""} {
    set index [lsearch -exact $group $exit]
    set group [lreplace $group $index $index]
  }
  array unset buckets
  fill_buckets buckets $group $domain
  if {$start ne ""} {
    lassign $start - x y
  }
  for {set count [llength $group]} {$count > 0} {incr count -1} {
    set entry [nearest buckets $x $y]
    lappend ordered $entry
    lassign $entry - x y
  }
  if {$exit ne ""} {
    lassign $exit inst x y
    lappend ordered [list $inst $x $y $domain]
  }
}

# ----------------------------------------------------------------------------
# Local improvement
# ----------------------------------------------------------------------------

# Chain lengths and cuts
set total [llength $ordered]
set lengths {}
set cuts {}
set chain_end -1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  lappend lengths $length
  incr chain_end $length
  lappend cuts $chain_end
}

proc stitch_figures {ordered cuts} {
  set long_stitches 0
  set longest 0.0
  for {set k 1} {$k < [llength $ordered]} {incr k} {
    if {$k - 1 in $cuts} continue
    lassign [lindex $ordered $k-1] - previous_x previous_y
    lassign [lindex $ordered $k] - x y
    set distance [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    set longest [expr {max($longest, $distance)}]
    if {$distance > $::stitch_limit} {
      incr long_stitches
    }
  }
  list $long_stitches $longest
}

# A stitch over the margin costs eleven times its excess, so the search
# gives up total length for fewer long stitches. The margin stays below the
# limit because detailed placement and the later stages still move flops.
# The open ends of the order are empty flops and cost nothing.
proc span {from to} {
  global flop_x flop_y stitch_margin
  if {$from eq "" || $to eq ""} {
    return 0.0
  }
  set distance [expr {abs([lindex $flop_x $from] - [lindex $flop_x $to]) + abs([lindex $flop_y $from] - [lindex $flop_y $to])}]
  if {$distance > $stitch_margin} {
    set distance [expr {$distance + 10 * ($distance - $stitch_margin)}]
  }
  return $distance
}

proc near_flops {buckets_name flop count {reach 5000.0}} {
  upvar $buckets_name buckets
  set x [lindex $::flop_x $flop]
  set y [lindex $::flop_y $flop]
  set column [expr {int($x / $::bucket_size)}]
  set row    [expr {int($y / $::bucket_size)}]
  set rings [expr {int(ceil($reach / $::bucket_size)) + 2}]
  set found {}
  set enough -1
  for {set ring 0} {$ring < $rings && ($enough < 0 || $ring <= $enough + 1)} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
        if {![info exists buckets($i,$j)]} continue
        foreach id $buckets($i,$j) {
          if {$id != $flop} {
            lappend found [list $id [expr {abs([lindex $::flop_x $id] - $x) + abs([lindex $::flop_y $id] - $y)}]]
          }
        }
      }
    }
    if {$enough < 0 && [llength $found] >= $count} {
      set enough $ring
    }
  }
  lrange [lmap pair [lsort -real -index 1 $found] {lindex $pair 0}] 0 $count-1
}

proc reverse_range {order_name position_name first last} {
  upvar $order_name order $position_name position
  set order [lreplace $order $first $last {*}[lreverse [lrange $order $first $last]]]
  for {set k $first} {$k <= $last} {incr k} {
    lset position [lindex $order $k] $k
  }
}

proc move_range {order_name position_name first last edge reversed} {
  upvar $order_name order $position_name position
  set moved [lrange $order $first $last]
  if {$reversed} {
    set moved [lreverse $moved]
  }
  set order [lreplace $order $first $last]
  if {$edge > $last} {
    set order [linsert $order [expr {$edge - [llength $moved] + 1}] {*}$moved]
    set from $first
    set to $edge
  } else {
    set order [linsert $order [expr {$edge + 1}] {*}$moved]
    set from [expr {$edge + 1}]
    set to $last
  }
  for {set k $from} {$k <= $to} {incr k} {
    lset position [lindex $order $k] $k
  }
}

# First improving move around one flop
proc improve_at {order_name position_name gain_name lo hi a} {
  upvar $order_name order $position_name position $gain_name gain
  global neighbours
  set i [lindex $position $a]
  set next [lindex $order $i+1]
  set previous [lindex $order $i-1]
  set to_next [span $a $next]
  set to_previous [span $previous $a]

  # Reversal
  foreach c [lindex $neighbours $a] {
    set a_c [span $a $c]
    if {$a_c >= $to_next && $a_c >= $to_previous} break
    set j [lindex $position $c]
    if {$a_c < $to_next && $j != $i + 1} {
      set c_next [lindex $order $j+1]
      set delta [expr {$to_next + [span $c $c_next] - $a_c - [span $next $c_next]}]
      if {$delta > 1e-6} {
        set gain [expr {$gain + $delta}]
        reverse_range order position [expr {min($i, $j) + 1}] [expr {max($i, $j)}]
        return [list $a $c $next $c_next]
      }
    }
    if {$a_c < $to_previous && $j != $i - 1} {
      set c_previous [lindex $order $j-1]
      set delta [expr {$to_previous + [span $c_previous $c] - $a_c - [span $previous $c_previous]}]
      if {$delta > 1e-6} {
        set gain [expr {$gain + $delta}]
        reverse_range order position [expr {min($i, $j)}] [expr {max($i, $j) - 1}]
        return [list $a $c $previous $c_previous]
      }
    }
  }

  # Short segment move
  for {set size 1} {$size <= 3} {incr size} {
    foreach first [lsort -unique [list $i [expr {$i - $size + 1}]]] {
      set last [expr {$first + $size - 1}]
      if {$first < $lo || $last > $hi} continue
      set head [lindex $order $first]
      set tail [lindex $order $last]
      set before [lindex $order $first-1]
      set after [lindex $order $last+1]
      set removed [expr {[span $before $head] + [span $tail $after] - [span $before $after]}]
      set best_gain 1e-6
      set best {}
      foreach end [list $head $tail] {
        foreach c [lindex $neighbours $end] {
          if {[span $end $c] >= $removed} break
          set j [lindex $position $c]
          foreach edge [list $j [expr {$j - 1}]] {
            if {$edge >= $first - 1 && $edge <= $last} continue
            set left [lindex $order $edge]
            set right [lindex $order $edge+1]
            set joined [span $left $right]
            set forward  [expr {$removed + $joined - [span $left $head] - [span $tail $right]}]
            set backward [expr {$removed + $joined - [span $left $tail] - [span $head $right]}]
            if {$forward > $best_gain} {
              set best_gain $forward
              set best [list $edge 0 $left $right]
            }
            if {$backward > $best_gain} {
              set best_gain $backward
              set best [list $edge 1 $left $right]
            }
          }
        }
      }
      if {$best eq ""} continue
      lassign $best edge reversed left right
      set gain [expr {$gain + $best_gain}]
      move_range order position $first $last $edge $reversed
      return [list $a $head $tail $before $after $left $right]
    }
  }
  return {}
}

# Moves until none improves, starting from the given flops. Returns the
# priced length saved.
proc improve {order_name position_name lo hi flops} {
  upvar $order_name order $position_name position
  set queue {}
  foreach id $flops {
    if {![info exists queued($id)]} {
      set queued($id) 1
      lappend queue $id
    }
  }
  set gain 0.0
  set budget [expr {50 * ($hi - $lo + 1)}]
  for {set head 0} {$head < [llength $queue] && $head < $budget} {incr head} {
    set a [lindex $queue $head]
    unset queued($a)
    foreach id [improve_at order position gain $lo $hi $a] {
      if {$id eq "" || [info exists queued($id)]} continue
      set k [lindex $position $id]
      if {$k >= $lo && $k <= $hi} {
        set queued($id) 1
        lappend queue $id
      }
    }
  }
  return $gain
}

# A stitch still over the margin gets a random double bridge with two
# stitches that start at flops near its ends. The order is then improved
# around the six flops touched, and the kick is kept only if the priced
# length falls.
proc kick {order_name position_name lo hi k} {
  upvar $order_name order $position_name position
  global neighbours
  set edges [list $k]
  foreach end [lrange $order $k $k+1] {
    set near [lindex $neighbours $end]
    set c [lindex $near [expr {int(rand() * [llength $near])}]]
    lappend edges [expr {[lindex $position $c] - int(rand() * 2)}]
  }
  set edges [lsort -integer -unique $edges]
  if {[llength $edges] < 3} {
    return {}
  }
  lassign $edges first second third
  if {$first < $lo || $third >= $hi} {
    return {}
  }

  # Segments A B C D become A C B D
  set ends [concat [lrange $order $first $first+1] [lrange $order $second $second+1] [lrange $order $third $third+1]]
  lassign $ends a_tail b_head b_tail c_head c_tail d_head
  set cost [expr {[span $a_tail $c_head] + [span $c_tail $b_head] + [span $b_tail $d_head] \
    - [span $a_tail $b_head] - [span $b_tail $c_head] - [span $c_tail $d_head]}]
  move_range order position [expr {$first + 1}] $second $third 0
  list $cost $ends
}

proc relieve {order_name position_name lo hi} {
  upvar $order_name order $position_name position
  global stitch_margin
  for {set round 0} {$round < 20} {incr round} {
    set long {}
    for {set k $lo} {$k < $hi} {incr k} {
      set a [lindex $order $k]
      set b [lindex $order $k+1]
      if {[span $a $b] > $stitch_margin} {
        lappend long [list $a $b]
      }
    }
    if {$long eq ""} break

    foreach stitch $long {
      lassign $stitch a b
      for {set try 0} {$try < 50} {incr try} {
        set k [lindex $position $a]
        if {[lindex $order $k-1] eq $b} {
          incr k -1
        } elseif {[lindex $order $k+1] ne $b} {
          break
        }
        set saved [list $order $position]
        set kicked [kick order position $lo $hi $k]
        if {$kicked eq ""} continue
        lassign $kicked cost ends
        if {[improve order position $lo $hi $ends] - $cost > 1e-6} break
        lassign $saved order position
      }
    }
  }
}

# Path from left to right through the given flops, out and back. Each leg
# takes its flops in order of distance from the anchor, the first leg going
# away from it and the second coming back, and the flops are shared between
# the legs at the least priced length (a bitonic tour).
proc out_and_back {flops anchor left right} {
  set keyed [lmap id $flops {list $id [span $anchor $id]}]
  set points [concat [list {}] [lmap pair [lsort -real -index 1 $keyed] {lindex $pair 0}]]
  set n [llength $flops]

  # Priced length of two legs that end at points i and j (i < j) and hold
  # points 1 to j. Point 0 stands for left on the first leg and for right
  # on the second.
  set column [list [span $left [lindex $points 1]]]
  for {set j 2} {$j <= $n} {incr j} {
    set point [lindex $points $j]
    set step [span [lindex $points $j-1] $point]
    set best Inf
    for {set i 0} {$i < $j - 1} {incr i} {
      set joint [expr {$i == 0 ? [span $point $right] : [span [lindex $points $i] $point]}]
      set length [expr {[lindex $column $i] + $joint}]
      if {$length < $best} {
        set best $length
        set choice($j) $i
      }
    }
    set column [lmap length $column {expr {$length + $step}}]
    lappend column $best
  }

  # Legs, traced back from the far end
  set leg [lrepeat [expr {$n + 1}] 0]
  lset leg $n 1
  set i [expr {$n - 1}]
  set j $n
  while {$j > 1} {
    if {$i == $j - 1} {
      set i $choice($j)
      lset leg $i [lindex $leg $j]
      lset leg [expr {$j - 1}] [expr {1 - [lindex $leg $j]}]
    } else {
      lset leg [expr {$j - 1}] [lindex $leg $j]
    }
    incr j -1
  }
  set out {}
  set back {}
  for {set k 1} {$k <= $n} {incr k} {
    if {[lindex $leg $k] == [lindex $leg 1]} {
      lappend out [lindex $points $k]
    } else {
      lappend back [lindex $points $k]
    }
  }
  concat $out [lreverse $back]
}

proc path_span {path} {
  set length 0.0
  for {set k 1} {$k < [llength $path]} {incr k} {
    set length [expr {$length + [span [lindex $path $k-1] [lindex $path $k]]}]
  }
  return $length
}

# A stretch that the order enters and leaves by long stitches, and that is
# too short to take a chain cut at both ends, is mostly the far part of a
# dead-end strip, such as a row of flops along a macro's far edge, whose
# near part the order takes out and back elsewhere. No local move joins the
# two, since the stretch has to be walked again. It is walked out and back
# from one of the flops outside that lie nearest it, and spliced in there
# when the priced length falls. Returns the number of splices.
proc rejoin_pockets {order_name position_name lo hi limit} {
  upvar $order_name order $position_name position
  global stitch_margin
  set spliced 0
  for {set k $lo} {$k < $hi} {incr k} {
    set tail [lindex $order $k]
    set after [lindex $order $k+1]
    if {[span $tail $after] <= $stitch_margin} continue
    for {set s $k} {$s > $lo && [span [lindex $order $s-1] [lindex $order $s]] <= $stitch_margin} {incr s -1} {}
    set size [expr {$k - $s + 1}]
    if {$s == $lo || $size < 3 || $size >= $limit} continue

    # Stretch taken out, and the flops nearest it
    set pocket [lrange $order $s $k]
    set before [lindex $order $s-1]
    set saved [expr {[span $before [lindex $pocket 0]] + [path_span $pocket] + [span $tail $after] - [span $before $after]}]
    set rest [lreplace $order $s $k]
    array unset outside
    foreach id [lrange $rest $lo [expr {$hi - $size}]] {
      lappend outside([expr {int([lindex $::flop_x $id] / $::bucket_size)}],[expr {int([lindex $::flop_y $id] / $::bucket_size)}]) $id
    }
    set nearest {}
    foreach id $pocket {
      foreach other [near_flops outside $id 1 $stitch_margin] {
        set distance [span $id $other]
        if {![dict exists $nearest $other] || $distance < [dict get $nearest $other]} {
          dict set nearest $other $distance
        }
      }
    }
    set anchors [lrange [lsort -real -stride 2 -index 1 $nearest] 0 5]

    # Splices on either side of each anchor
    set best {}
    set best_gain 1e-6
    foreach {anchor -} $anchors {
      set m [lindex $position $anchor]
      if {$m > $k} {
        incr m -$size
      }
      foreach edge [list [expr {$m - 1}] $m] {
        if {$edge < $lo || $edge + 1 > $hi - $size} continue
        set left [lindex $rest $edge]
        set right [lindex $rest $edge+1]
        set path [out_and_back $pocket $anchor $left $right]
        set added [expr {[span $left [lindex $path 0]] + [path_span $path] + [span [lindex $path end] $right] - [span $left $right]}]
        set gain [expr {$saved - $added}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best [list $edge $path]
        }
      }
    }
    if {$best eq ""} continue

    lassign $best edge path
    set order [linsert $rest [expr {$edge + 1}] {*}$path]
    for {set m $lo} {$m <= $hi} {incr m} {
      lset position [lindex $order $m] $m
    }
    improve order position $lo $hi [concat $path $before $after [lindex $rest $edge] [lindex $rest $edge+1]]
    incr spliced
    set k [expr {$lo - 1}]
  }
  return $spliced
}

# A stitch that stays long is carried onto a chain cut, where it is no
# stitch at all. Flops cross it one at a time to places where their own
# stitches stay within the margin, and each crossing moves it one position.
# The open ends of the order serve as cuts too, and there the flop at the
# far end of the stitch crosses last. The flops between such a stitch and
# the open end are mostly a dead-end pocket, where the nearest flops of each
# lie in the pocket too, so their places are looked up among the nearest
# flops across the stitch.
proc shift_stitch {order_name position_name k cut first_edge last_edge {open_end 0}} {
  upvar $order_name order $position_name position
  global neighbours stitch_margin flop_x flop_y
  if {$open_end} {
    if {$cut > $k} {
      set across [list [expr {$first_edge + 1}] $k]
    } else {
      set across [list [expr {$k + 1}] $last_edge]
    }
    for {set j [lindex $across 0]} {$j <= [lindex $across 1]} {incr j} {
      set id [lindex $order $j]
      lappend side([expr {int([lindex $flop_x $id] / $::bucket_size)}],[expr {int([lindex $flop_y $id] / $::bucket_size)}]) $id
    }
  }
  set steps [expr {abs($cut - $k)}]
  for {set step 0} {$step < $steps && $k != $cut} {incr step} {
    set options {}
    if {$cut > $k} {
      set sources [list [expr {$k + 2 - $open_end}] $last_edge]
      set edges   [list $first_edge [expr {$k - 1}]]
    } else {
      set sources [list [expr {$first_edge + 1}] [expr {$k - 1 + $open_end}]]
      set edges   [list [expr {$k + 1}] $last_edge]
    }
    for {set j [lindex $sources 0]} {$j <= [lindex $sources 1]} {incr j} {
      set f [lindex $order $j]
      set before [lindex $order $j-1]
      set after [lindex $order $j+1]
      if {[span $before $after] > $stitch_margin} continue
      set removed [expr {[span $before $f] + [span $f $after] - [span $before $after]}]
      set candidates [lindex $neighbours $f]
      if {$open_end} {
        lappend candidates {*}[near_flops side $f 10 $stitch_margin]
      }
      foreach c $candidates {
        set m [lindex $position $c]
        foreach edge [list $m [expr {$m - 1}]] {
          if {$edge < [lindex $edges 0] || $edge > [lindex $edges 1]} continue
          set left [lindex $order $edge]
          set right [lindex $order $edge+1]
          set to_left [span $left $f]
          set to_right [span $f $right]
          if {$to_left > $stitch_margin || $to_right > $stitch_margin} continue
          lappend options [list [expr {$to_left + $to_right - [span $left $right] - $removed}] $f $left $right]
        }
      }
    }
    if {$options eq ""} {
      return 0
    }

    # Crossings near the cheapest
    set options [lsort -real -index 0 $options]
    set ceiling [expr {max(0.0, [lindex $options 0 0]) + 10.0}]
    set from $k
    foreach option $options {
      lassign $option cost f left right
      if {$cost > $ceiling || $k == $cut} break
      set j [lindex $position $f]
      set edge [expr {$left eq "" ? -1 : [lindex $position $left]}]
      if {$cut > $k} {
        set valid [expr {$j > $k + 1 - $open_end && $edge < $k}]
      } else {
        set valid [expr {$j < $k + $open_end && $edge > $k}]
      }
      if {!$valid || [lindex $order $edge+1] ne $right} continue
      set before [lindex $order $j-1]
      set after [lindex $order $j+1]
      if {[span $before $after] > $stitch_margin} continue
      set added [expr {[span $left $f] + [span $f $right] - [span $left $right]}]
      set removed [expr {[span $before $f] + [span $f $after] - [span $before $after]}]
      if {$added - $removed > $cost + 1e-6} continue
      move_range order position $j $j $edge 0
      incr k [expr {$cut > $k ? 1 : -1}]
      if {$open_end} {
        lappend side([expr {int([lindex $flop_x $f] / $::bucket_size)}],[expr {int([lindex $flop_y $f] / $::bucket_size)}]) $f
      }
    }

    # A pass in which every option went stale would repeat forever.
    if {$k == $from} {
      return 0
    }
  }
  expr {$k == $cut}
}

# A long stitch can leave a dead-end pocket that the rest of its domain
# reaches only across one narrow neck. Flops outside cannot cross into the
# pocket, so the stitch cannot be carried to a cut from there. The pocket is
# turned to end beside the neck, and the order beyond is turned to start at
# the flop across it. The long stitch then lies in the open part of the
# domain and is carried onto a cut. Returns the position to hold, or nothing.
proc turn_pocket {order_name position_name k first_edge last_edge cuts} {
  upvar $order_name order $position_name position
  global stitch_margin flop_x flop_y

  # Flops beyond the stitch
  for {set m [expr {$k + 1}]} {$m <= $last_edge} {incr m} {
    set id [lindex $order $m]
    lappend beyond([expr {int([lindex $flop_x $id] / $::bucket_size)}],[expr {int([lindex $flop_y $id] / $::bucket_size)}]) $id
  }

  # Neck stitches out of the pocket
  set tail [lindex $order $k]
  set necks {}
  set pocket_start [expr {$first_edge + 1}]
  foreach cut $cuts {
    if {$cut >= $pocket_start && $cut < $k} {
      set pocket_start [expr {$cut + 1}]
    }
  }
  for {set j $k} {$j >= $pocket_start} {incr j -1} {
    set inner [lindex $order $j]
    if {$j < $k && $j - 1 ni $cuts && [span [lindex $order $j-1] $tail] > $stitch_margin} continue
    foreach outer [near_flops beyond $inner 4 $stitch_margin] {
      set p [lindex $position $outer]
      if {$p <= $k + 1 || $p >= $last_edge || [span $inner $outer] > $stitch_margin} continue
      set nearest_cut [llength $order]
      foreach cut $cuts {
        set nearest_cut [expr {min($nearest_cut, abs($cut - $p))}]
      }
      lappend necks [list $j $p $nearest_cut [span $inner $outer]]
    }
  }

  # Tries, shortest neck first and then nearest cut
  set necks [lsort -real -index 3 [lsort -integer -index 2 $necks]]
  set start [list $order $position]
  foreach neck [lrange $necks 0 7] {
    lassign $neck j p
    lassign $start order position
    reverse_range order position $j $k
    reverse_range order position [expr {$k + 1}] $p
    if {[span [lindex $order $p] [lindex $order $p+1]] <= $stitch_margin} {
      return $p
    }
    set below {}
    set above {}
    foreach cut $cuts {
      if {$cut > $k && $cut < $p} {
        set below $cut
      } elseif {$cut > $p && $cut < $last_edge && $above eq ""} {
        set above $cut
      }
    }
    set targets {}
    foreach cut [concat $below $above] {
      lappend targets [list $cut [expr {abs($cut - $p)}]]
    }
    foreach target [lsort -integer -index 1 $targets] {
      set cut [lindex $target 0]
      set saved [list $order $position]
      if {[shift_stitch order position $p $cut $k $last_edge]} {
        return $cut
      }
      lassign $saved order position
    }
  }
  lassign $start order position
  return {}
}

# A stitch held on a cut closes the range that another one may need, so a
# stitch left over goes first in the next attempt, and the best attempt is
# kept.
proc align_stitches {order_name position_name lo hi cuts} {
  upvar $order_name order $position_name position
  global stitch_margin

  # Long stitches, and cuts that already take one
  set held_before {}
  set sequence {}
  for {set k $lo} {$k < $hi} {incr k} {
    set a [lindex $order $k]
    set b [lindex $order $k+1]
    if {[span $a $b] <= $stitch_margin} continue
    if {$k in $cuts} {
      lappend held_before $k
    } else {
      lappend sequence [list $a $b [span $a $b]]
    }
  }
  set sequence [lsort -real -decreasing -index 2 $sequence]
  set start [list $order $position]
  set chain_length [expr {[lindex $cuts 0] + 1}]
  set best {}

  # Attempts
  for {set attempt 0} {$attempt <= min([llength $sequence], 3)} {incr attempt} {
    lassign $start order position
    set held $held_before
    set failed {}
    foreach stitch $sequence {
      lassign $stitch a b
      set k [lindex $position $a]
      if {[lindex $order $k+1] ne $b} continue
      set first_edge [expr {$lo - 1}]
      set last_edge $hi
      foreach cut $held {
        if {$cut < $k} {
          set first_edge [expr {max($first_edge, $cut + 1)}]
        } else {
          set last_edge [expr {min($last_edge, $cut - 1)}]
        }
      }
      set below {}
      set above {}
      foreach cut $cuts {
        if {$cut > $first_edge && $cut < $k} {
          set below $cut
        } elseif {$cut > $k && $cut < $last_edge && $above eq ""} {
          set above $cut
        }
      }
      set targets {}
      foreach cut [concat $below $above] {
        lappend targets [list $cut [expr {abs($cut - $k)}] 0]
      }
      if {$first_edge == -1 && $k + 1 <= $chain_length} {
        lappend targets [list -1 [expr {$k + 1}] 1]
      }
      if {$last_edge == [llength $order] - 1 && $last_edge - $k <= $chain_length} {
        lappend targets [list $last_edge [expr {$last_edge - $k}] 1]
      }
      set aligned 0
      foreach target [lsort -integer -index 1 $targets] {
        lassign $target cut - open_end
        set saved [list $order $position]
        if {[shift_stitch order position $k $cut $first_edge $last_edge $open_end]} {
          lappend held $cut
          set aligned 1
          break
        }
        lassign $saved order position
      }
      if {!$aligned} {
        set saved [list $order $position]
        set cut [turn_pocket order position $k $first_edge $last_edge $cuts]
        if {$cut ne ""} {
          lappend held $cut
          set aligned 1
        } else {
          lassign $saved order position
        }
      }
      if {!$aligned} {
        lappend failed $stitch
      }
    }

    set score [list [llength $failed] [lindex [lsort -real -decreasing -index 2 $failed] 0 2]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0 0] ||
        ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
      set best [list $score $order $position]
    }
    set next $failed
    foreach stitch $sequence {
      if {$stitch ni $failed} {
        lappend next $stitch
      }
    }
    if {$failed eq "" || $next eq $sequence} break
    set sequence $next
  }
  lassign $best - order position
}

set start_time [clock milliseconds]
lassign [stitch_figures $ordered $cuts] long_before longest_before

set ::flop_x [lmap entry $ordered {lindex $entry 1}]
set ::flop_y [lmap entry $ordered {lindex $entry 2}]
set ::neighbours [lrepeat $total {}]
set order {}
for {set id 0} {$id < $total} {incr id} {
  lappend order $id
}
set position $order

# The kicks draw from a fixed seed, so every run gives the same chains.
expr {srand(3)}

# Domain by domain
set lo 0
for {set index 1} {$index <= $total} {incr index} {
  if {$index < $total && [lindex $ordered $index 3] eq [lindex $ordered $lo 3]} continue
  set hi [expr {$index - 1}]

  # Near flops
  array unset near_buckets
  for {set id $lo} {$id <= $hi} {incr id} {
    lappend near_buckets([expr {int([lindex $::flop_x $id] / $::bucket_size)}],[expr {int([lindex $::flop_y $id] / $::bucket_size)}]) $id
  }
  set count [expr {min(10, $hi - $lo)}]
  for {set id $lo} {$id <= $hi} {incr id} {
    lset ::neighbours $id [near_flops near_buckets $id $count]
  }

  # Search
  improve order position $lo $hi [lrange $order $lo $hi]
  relieve order position $lo $hi
  if {[rejoin_pockets order position $lo $hi [lindex $lengths end]] > 0} {
    relieve order position $lo $hi
  }
  align_stitches order position $lo $hi $cuts
  set lo $index
}
set ordered [lmap id $order {lindex $ordered $id}]

lassign [stitch_figures $ordered $cuts] long_after longest_after
puts [format "scan_stitch: local pass %.1f s, stitches over %.0f um %d before and %d after, longest %.1f um before and %.1f um after" \
  [expr {([clock milliseconds] - $start_time) / 1000.0}] $::stitch_limit \
  $long_before $long_after $longest_before $longest_after]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A chain that ends on a synchronizer's first stage would show a
# metastable bit at its output, so the nearest other flop moves to the end.
proc first_stage {inst} {
  regexp {(sync|reset)[^.]*\.stage\\?\[0\\?\]} [$inst getName]
}

set chains {}
set start 0
foreach length $lengths {
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $members $index 0]]} break
  }
  if {$index < $length - 1} {
    set last [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $last]
  }

  # The same holds ahead of a lockup latch, whose input a first stage would
  # feed beside its second stage. The nearest earlier flop of the domain
  # that is no first stage moves in front of the latch.
  for {set index 0} {$index < $length - 1} {incr index} {
    set domain [lindex $members $index 3]
    if {$domain eq [lindex $members $index+1 3] || ![first_stage [lindex $members $index 0]]} continue
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      if {[lindex $members $other 3] ne $domain} {
        set other -1
        break
      }
      if {![first_stage [lindex $members $other 0]]} break
    }
    if {$other < 0} {
      error "scan_stitch: no flop of $domain to put ahead of the lockup latch after [[lindex $members $index 0] getName]"
    }
    set moved [lindex $members $other]
    set members [linsert [lreplace $members $other $other] $index $moved]
  }
  lappend chains $members
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set latch_master  [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_1]

proc put_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set long_stitches 0
set longest       0.0
set lockups       0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_entry {}

  foreach entry $members {
    lassign $entry inst x y domain

    if {$previous_entry ne ""} {
      lassign $previous_entry previous_inst previous_x previous_y previous_domain
      set distance [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      set longest [expr {max($longest, $distance)}]
      if {$distance > $::stitch_limit} {
        incr long_stitches
      }

      # The lockup latch is open while the launching clock is low, so the
      # bit launched on its rising edge holds until the other domain's edge.
      if {$domain ne $previous_domain} {
        set suffix "${chain}_$lockups"
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$suffix"]
        set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_$suffix"]
        set high  [odb::dbNet_create $block "scan_lockup_high_$suffix"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block "scan_lockup_q_$suffix"]
        [$latch findITerm Q] connect $previous
        put_at $latch [expr {($x + $previous_x) / 2}] [expr {($y + $previous_y) / 2}]
        put_at $tie   [expr {($x + $previous_x) / 2}] [expr {($y + $previous_y) / 2}]
        incr lockups
      }
    }

    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set previous_entry $entry
  }

  # The scan output was held low by a tie, on the port or behind its buffer.
  # The tie goes, and the port buffer (a new one where there is none) takes
  # the last flop.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer "NULL"
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    } elseif {[$iterm isOutputSignal]} {
      set buffer $driver
    }
  }
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm X] connect $port_net
  } else {
    set old_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        break
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  [$buffer findITerm A] connect $previous
  lassign $previous_entry - x y
  put_at $buffer $x $y

  puts "scan_stitch: chain $chain, [llength $members] flops"
}

# The new cells join the supplies, which were connected before they existed.
global_connect

puts [format "scan_stitch: %d lockup latches, %d stitches over %.0f um, longest %.1f um" \
  $lockups $long_stitches $::stitch_limit $longest]
