# ============================================================================
# clock_balance.tcl    Host tree against the pattern tree on extracted wires
# ============================================================================

# Sourced by eco.tcl once the routed layout is extracted, before the step
# reads its extraction and repairs, so that the repairs see the clock as it
# stays. The nets of every cell that changes are left in ::balance_nets for
# the step to route again.
#
# Purus-PSEQ Specification, section 7.2: the host_clk registers sit within
# 0.1 ns of the pat_clk registers' mean at the slow corner, because scan
# shift runs both trees from one tester clock. The tree stage sizes the
# delay cells ahead of the host tree on placement estimates, which are not
# alike for the two trees: on the release-1.6 layout they put the pattern
# registers 0.120 ns and the host registers 0.023 ns later than the
# extraction (1.931 against 1.811 ns, 1.937 against 1.914 ns), most of it on
# the pattern clock's long trunk nets, so the host tree came out 0.103 ns
# late. Here every host delay cell may take another size from the tree
# stage's list, or leave the tree, and the choice whose host mean lies
# nearest the pattern mean on the extracted wires is kept.

set balance_window 0.1

# The clock report times the trees at the slow corner on the hand-off's
# extraction, whose capacitances are 1.12 times the nominal ones that this
# step extracts (the kit's maximum rule set). The pattern tree's long nets
# take more of that than the host tree's, 0.06 against 0.02 ns on the
# release-1.6 layout, so the balance reads a copy of this step's SPEF at
# that scale; the step reads the nominal one afterwards for the repairs.
set balance_scale 1.12
set nominal_spef $::env(RESULTS_DIR)/6_eco.spef
set scaled_spef  $::env(RESULTS_DIR)/6_eco_balance.spef
set input  [open $nominal_spef r]
set output [open $scaled_spef w]
set unit_done 0
while {[gets $input line] >= 0} {
  if {!$unit_done && $line eq "*C_UNIT 1 PF"} {
    set line "*C_UNIT $balance_scale PF"
    set unit_done 1
  }
  puts $output $line
}
close $input
close $output
if {!$unit_done} {
  error "clock_balance: no capacitance unit in $nominal_spef"
}
read_spef $scaled_spef
set balance_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}

# Late rising arrival at a pin at the slow corner of the functional mode
proc ::balance_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r -?\[0-9.\]+:(-?\[0-9.\]+)" $text -> late]} {
    return $late
  }
  error "clock_balance: no arrival of $clock at [get_full_name $pin]"
}

# Flops and lockup latches of a clock, as the tree stage counts them
proc ::balance_pins {clock} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match sg13g2_*df* $cell] || [string match sg13g2_dl* $cell]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "clock_balance: $clock reaches no registers"
  }
  return $pins
}

proc ::balance_mean {pins clock} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [::balance_arrival $pin $clock]}]
  }
  expr {$total / [llength $pins]}
}

# Delay through a cell, from its input to its output
proc ::balance_delay {cell} {
  set name [$cell getName]
  expr {[::balance_arrival [get_pins $name/X] host_clk] - [::balance_arrival [get_pins $name/A] host_clk]}
}

set ::balance_nets {}
set pattern_pins [::balance_pins pat_clk]
set host_pins    [::balance_pins host_clk]
set pattern_mean [::balance_mean $pattern_pins pat_clk]
set host_mean    [::balance_mean $host_pins host_clk]
puts [format "clock_balance: pat_clk registers %.3f ns, host_clk registers %.3f ns, gap %+.3f ns" \
  $pattern_mean $host_mean [expr {$host_mean - $pattern_mean}]]

# The tree stage numbers its host delay cells in the order it put them in,
# and the last two, the finest steps, are searched.
set delay_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_delay_host_([0-9]+)$} [$inst getName] -> index]} {
    lappend delay_cells [list $index $inst]
  }
}
set delay_cells [lmap entry [lrange [lsort -integer -index 0 $delay_cells] end-1 end] {lindex $entry 1}]
if {[llength $delay_cells] == 0} {
  error "clock_balance: no host delay cell to size"
}

# Every size of every cell is timed, and a cell that leaves the tree takes
# its delay at the size timed with it out of the host mean.
set choices [list [list]]
foreach cell $delay_cells {
  set next {}
  foreach choice $choices {
    foreach master [concat $balance_masters remove] {
      lappend next [concat $choice [list $master]]
    }
  }
  set choices $next
}
set original [lmap cell $delay_cells {[$cell getMaster] getName}]
# The tree stage holds its cells against repair, so the hold is lifted here
# while the sizes change, and set again after.
foreach cell $delay_cells {
  $cell setDoNotTouch 0
}
set best {}
set best_gap Inf
set tried [dict create]
foreach choice $choices {
  set sizes [lmap master $choice {expr {$master eq "remove" ? [lindex $balance_masters 0] : $master}}]
  if {![dict exists $tried $sizes]} {
    foreach cell $delay_cells master $sizes {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
    dict set tried $sizes [list [::balance_mean $host_pins host_clk] [lmap cell $delay_cells {::balance_delay $cell}]]
  }
  lassign [dict get $tried $sizes] mean delays
  foreach master $choice delay $delays {
    if {$master eq "remove"} {
      set mean [expr {$mean - $delay}]
    }
  }
  set gap [expr {$mean - $pattern_mean}]
  if {abs($gap) < abs($best_gap) - 1e-4} {
    set best $choice
    set best_gap $gap
  }
}

# A cell that leaves the tree hands its loads to its input net. The loads
# are tree cells that the tree stage holds too, so each is freed while its
# pin moves.
foreach cell $delay_cells master $best before $original {
  set name [$cell getName]
  if {$master eq "remove"} {
    set input  [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load eq $cell} continue
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $held
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    lappend ::balance_nets $input
    puts "clock_balance: $name ($before) leaves the host tree"
  } else {
    if {$master ne $before} {
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend ::balance_nets [$iterm getNet]
        }
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $master]
    puts "clock_balance: $name $before -> $master"
  }
}
foreach cell $delay_cells master $best {
  if {$master ne "remove"} {
    $cell setDoNotTouch 1
  }
}
puts [format "clock_balance: host_clk registers expected %+.3f ns from the pat_clk registers" $best_gap]
if {abs($best_gap) > $balance_window} {
  error [format "clock_balance: host_clk registers stay %+.3f ns from the pat_clk registers, %.1f ns at most" \
    $best_gap $balance_window]
}
