# ============================================================================
# scan_stitch.tcl    Scan chains stitched in placement order
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  16
set stitch_limit 200.0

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
# buckets around the last one. The walk starts in the south-west corner,
# and the next domain starts where the last one ended, so only the chain
# that spans the change needs a lockup latch.
set ::bucket_size 25.0

proc nearest {buckets_name x y} {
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
  set index [lsearch -exact $buckets($best_key) $best]
  set buckets($best_key) [lreplace $buckets($best_key) $index $index]
  if {[llength $buckets($best_key)] == 0} {
    unset buckets($best_key)
  }
  return $best
}

set ordered {}
set x 0.0
set y 0.0
foreach domain [lsort [dict keys $domains]] {
  array unset buckets
  foreach entry [dict get $domains $domain] {
    lassign $entry inst flop_x flop_y
    lappend buckets([expr {int($flop_x / $::bucket_size)}],[expr {int($flop_y / $::bucket_size)}]) \
      [list $inst $flop_x $flop_y $domain]
  }
  for {set count [llength [dict get $domains $domain]]} {$count > 0} {incr count -1} {
    set entry [nearest buckets $x $y]
    lappend ordered $entry
    lassign $entry - x y
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A chain that ends on a synchronizer's first stage would show a
# metastable bit at its output, so the nearest other flop moves to the end.
proc first_stage {inst} {
  regexp {(sync|reset)[^.]*\.stage\\?\[0\\?\]} [$inst getName]
}

set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $members $index 0]]} break
  }
  if {$index < $length - 1} {
    set last [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $last]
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
      if {$distance > $stitch_limit} {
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
  $lockups $long_stitches $stitch_limit $longest]
