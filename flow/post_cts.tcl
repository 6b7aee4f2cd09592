# ============================================================================
# post_cts.tcl    Macro tree, clock balance, constraints and repair
# ============================================================================

source [file join [file dirname [info script]] clock_tree_build.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Late rising arrival of a clock pin at one corner, in ns
proc ::clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r -?\[0-9.\]+:(-?\[0-9.\]+)" $text -> late]} {
    return $late
  }
  return {}
}

proc ::mean_arrival {pins clock corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [::clock_arrival $pin $clock $corner]
    if {$time eq ""} continue
    set total [expr {$total + $time}]
    incr count
  }
  if {$count == 0} {
    return 0.0
  }
  expr {$total / $count}
}

# Earliest and latest of the late arrivals
proc ::arrival_range {pins clock corner} {
  set times {}
  foreach pin $pins {
    set time [::clock_arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Clock pins of the flops and lockup latches of a clock, macros left out
proc ::register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match sg13g2_*df* $cell] || [string match sg13g2_dl* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc ::macro_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Macro tree
# ----------------------------------------------------------------------------

# The 36 macro clock pins get a tree of wide buffers, fed by a trunk of its
# own from the port, so that they are clocked ahead of the registers without
# any delay in the register trees.
set port_term [$block findBTerm pat_clk]
set port_net  [$port_term getNet]
set macro_net [$block findNet pat_clk_macros]
set dbu       [$block getDbUnitsPerMicron]

set ::tree_cells {}
set macro_depth [::tree_build $macro_net clock_tree_macros]
set macro_top [::tree_top $macro_net $macro_depth]
foreach node $macro_top {
  set iterm [lindex $node 0]
  $iterm disconnect
  $iterm connect $port_net
}
lassign [::tree_centre $macro_top] x y
::tree_trunk $port_net $x $y [expr {$::env(CLOCK_TRUNK_SPACING) * $dbu}] clock_trunk_macros $macro_top
odb::dbNet_destroy $macro_net
global_connect
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf sizes even out the arrivals of the pattern clock's registers. The
# host tree is left as built, because its leaves would only grow later and
# it has to meet the pattern clock's mean.
::tree_balance_leaves pat_clk 1 0.06 4
detailed_placement
estimate_parasitics -placement

set register_pins [::register_clock_pins pat_clk]
set macro_pins    [::macro_clock_pins $block]

# ----------------------------------------------------------------------------
# Macro lead
# ----------------------------------------------------------------------------

# The macros are to lead the registers by 0.4 to 1.0 ns at the slow corner
# (Purus-PSEQ Specification, section 7.1). A lead over the window gets
# delay cells between the port and the macro trunk. A lead under it is
# reported and left to hold repair at the macro inputs, because the
# register trees are never delayed for it.
set lead_low  0.4
set lead_high 1.0
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}

proc ::lead_now {register_pins macro_pins} {
  set register_time [::mean_arrival $register_pins pat_clk slow]
  set macro_time    [::mean_arrival $macro_pins    pat_clk slow]
  set lead          [expr {$register_time - $macro_time}]
  puts [format "post_cts: registers %.3f ns, macros %.3f ns, lead %.3f ns" $register_time $macro_time $lead]
  return $lead
}

# A delay cell between a clock port's net and the given loads of it
proc ::insert_delay {block master name port loads} {
  set port_net [[$block findBTerm $port] getNet]
  set cell [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $cell setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $cell setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $port_net
  [$cell findITerm X] connect $net
  global_connect
  estimate_parasitics -placement
  return $cell
}

proc ::remove_delay {cell} {
  set input  [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# The macro trunk is the port's load whose name says so; the delay cells
# go in front of it one at a time, the largest that does not undershoot.
set delays {}
set lead [::lead_now $register_pins $macro_pins]
for {set step 0} {$step < 6 && $lead > $lead_high} {incr step} {
  set loads {}
  foreach iterm [[$port_term getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match clock_trunk_macros_* $name] || [string match clock_delay_macros_* $name]} {
      lappend loads $iterm
    }
  }
  set cell {}
  foreach master $delay_cells {
    if {$cell eq ""} {
      set cell [::insert_delay $block [[ord::get_db] findMaster $master] clock_delay_macros_$step pat_clk $loads]
    } else {
      $cell swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
    }
    set lead [::lead_now $register_pins $macro_pins]
    if {$lead >= $lead_low} break
  }
  if {$lead < $lead_low} {
    ::remove_delay $cell
    set lead [::lead_now $register_pins $macro_pins]
    break
  }
  lappend delays $cell
}
if {$lead < $lead_low} {
  puts [format "post_cts: macro lead %.3f ns is under %.1f ns, left to hold repair at the macro inputs" $lead $lead_low]
}

# ----------------------------------------------------------------------------
# Host clock against the pattern clock
# ----------------------------------------------------------------------------

# Scan shift runs both trees from one tester clock, and the link's crossings
# and the lockup latch are then timed as synchronous paths. The host tree is
# shallower, so delay cells go ahead of its root until its registers sit
# within 0.1 ns of the pattern clock's at the slow corner.
set host_pins   [::register_clock_pins host_clk]
set host_term   [$block findBTerm host_clk]
set host_window 0.1

# Placement estimates put the pattern clock 0.07 to 0.13 ns later against
# the host clock than the routed layout does (its long trunk wires on the
# upper layers), so the estimate aims at the host clock 0.05 ns ahead, and
# the finishing step sizes these cells again on the extracted wires
# (flow/clock_balance.tcl).
set host_aim 0.05

proc ::host_gap {register_pins host_pins} {
  expr {[::mean_arrival $register_pins pat_clk slow] - [::mean_arrival $host_pins host_clk slow]}
}

# Each delay cell takes the size that leaves the gap nearest the aim within
# the window, or else the largest delay that does not overshoot it, and
# the next cell makes up the rest.
for {set step 0} {$step < 6} {incr step} {
  set gap [::host_gap $register_pins $host_pins]
  puts [format "post_cts: host_clk %.3f ns ahead of pat_clk" $gap]
  if {$gap <= $host_aim + $host_window / 2} break
  set cell [::insert_delay $block [[ord::get_db] findMaster [lindex $delay_cells 0]] clock_delay_host_$step host_clk \
    [[$host_term getNet] getITerms]]
  set inside {}
  set short {}
  foreach master $delay_cells {
    $cell swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set gap [::host_gap $register_pins $host_pins]
    if {abs($gap - $host_aim) <= $host_window / 2} {
      lappend inside [list [expr {abs($gap - $host_aim)}] $master]
    } elseif {$gap > $host_aim} {
      lappend short [list $gap $master]
    }
  }
  if {$inside ne ""} {
    set master [lindex [lsort -real -index 0 $inside] 0 1]
  } elseif {$short ne ""} {
    set master [lindex [lsort -real -index 0 $short] 0 1]
  } else {
    ::remove_delay $cell
    break
  }
  $cell swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  lappend delays $cell
}
puts [format "post_cts: host_clk %.3f ns ahead of pat_clk" [::host_gap $register_pins $host_pins]]

# The trees are built, so repair leaves their cells alone.
foreach inst [$block getInsts] {
  if {[string match clock_t* [$inst getName]] || [string match clock_delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------

# The scan inputs are wired to their chains after the flow buffers the ports,
# so each input that still meets logic gets its own buffer here.
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getName] in {pat_clk host_clk tck}} continue
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
        && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
  }
}

# ----------------------------------------------------------------------------
# Fail-log channel
# ----------------------------------------------------------------------------

# Placement kept every cell out of the channel between FAIL1 and FAIL2. The
# macros' read data pins face it, up to 685 um from the host column, and
# their 64 fF load limit needs a buffer near the pin. The blockage is taken
# off now that the logic is placed, so that repair buffers can stand there.
set fail_logs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend fail_logs [list [[$inst getBBox] yMin] [$inst getBBox]]
  }
}
lassign [lsort -integer -index 0 $fail_logs] lowest middle
set channel_bottom [[lindex $lowest 1] yMax]
set channel_top    [[lindex $middle 1] yMin]
set channel_left   [[lindex $lowest 1] xMin]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top && [$box xMin] >= $channel_left} {
    puts "post_cts: fail-log channel opened for repair buffers"
    odb::dbBlockage_destroy $blockage
  }
}

# Latencies of every tree at both corners, for the records
foreach corner {slow fast} {
  puts [format "post_cts: %s pat_clk registers %.3f macros %.3f host_clk %.3f tck %.3f ns" $corner \
    [::mean_arrival $register_pins pat_clk $corner] \
    [::mean_arrival $macro_pins pat_clk $corner] \
    [::mean_arrival [::register_clock_pins host_clk] host_clk $corner] \
    [::mean_arrival [::register_clock_pins tck] tck $corner]]
  puts [format "post_cts: %s pat_clk registers from %.3f to %.3f ns" $corner {*}[::arrival_range $register_pins pat_clk $corner]]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PSEQ_SDC)

# Sign-off holds every IHP pin to a fanout of 8, which the constraints leave
# to the kit, so repair is given the same limit.
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper

# Repair moves registers along late paths, up to 200 um at 8.0 ns, so the
# spare groups are topped up for the registers it moved out of reach, and
# every spare cell is held again once legalized.
set ::spare_mode topup
source [file join [file dirname [info script]] spare_cells.tcl]
detailed_placement
source [file join [file dirname [info script]] spare_hold.tcl]

report_tns
report_wns
report_worst_slack -min
