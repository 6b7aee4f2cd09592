# ============================================================================
# post_cts.tcl    Early macro clock, constraints on the tree, repair
# ============================================================================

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

# The macro root stands beside the clock port and is fed from it, ahead of
# the register tree's own root.
set port_term [$block findBTerm pat_clk]
set port_net  [$port_term getNet]
set port_box  [$port_term getBBox]
set dbu       [$block getDbUnitsPerMicron]

set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_root_macros]
$macro_root setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMin] - 20 * $dbu}]
$macro_root setPlacementStatus PLACED
[$macro_root findITerm A] connect $port_net
[$macro_root findITerm X] connect [$block findNet pat_clk_macros]
global_connect

clock_tree_synthesis -clk_nets pat_clk_macros {*}$::env(CTS_ARGS)
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_pins [::register_clock_pins pat_clk]
set macro_pins    [::macro_clock_pins $block]

# ----------------------------------------------------------------------------
# Early macro branch
# ----------------------------------------------------------------------------

# The macros are clocked about 0.8 ns ahead of the registers at the slow
# corner. This moves time from the macro inputs, where setup has margin, to
# the bank read path, and takes most of the hold that the macro inputs need.
# Delay cells go between the port and the root of the later branch until the
# lead is within 0.1 ns. A cell that overshoots is made smaller, and the
# smallest that still overshoots is taken out again.
set macro_lead  0.8
set lead_window 0.1
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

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

set delays {}
set lead   [::lead_now $register_pins $macro_pins]
for {set step 0} {$step < 6 && abs($lead - $macro_lead) > $lead_window} {incr step} {
  set port_net [$port_term getNet]
  set later    [expr {$lead > $macro_lead ? "macros" : "registers"}]
  set loads    {}
  foreach iterm [$port_net getITerms] {
    set on_macro_side [expr {[$iterm getInst] eq $macro_root
                             || [string match clock_delay_macros_* [[$iterm getInst] getName]]}]
    if {$on_macro_side == ($later eq "macros")} {
      lappend loads $iterm
    }
  }
  set cell [::insert_delay $block [[ord::get_db] findMaster [lindex $delay_cells 0]] clock_delay_${later}_$step pat_clk $loads]
  set last_lead $lead
  set lead [::lead_now $register_pins $macro_pins]

  # Overshoot: a smaller cell, or none
  set index 0
  while {($last_lead - $macro_lead) * ($lead - $macro_lead) < 0 && abs($lead - $macro_lead) > $lead_window} {
    incr index
    if {$index >= [llength $delay_cells]} {
      ::remove_delay $cell
      set cell {}
      set lead [::lead_now $register_pins $macro_pins]
      break
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $delay_cells $index]]
    estimate_parasitics -placement
    set lead [::lead_now $register_pins $macro_pins]
  }
  if {$cell eq ""} break
  lappend delays $cell
}

# ----------------------------------------------------------------------------
# Host clock against the pattern clock
# ----------------------------------------------------------------------------

# Scan shift runs both trees from one tester clock, and the link's crossings
# and the lockup latch are then timed as synchronous paths. The host tree is
# shallower, so delay cells go ahead of its root until its registers sit
# within 0.1 ns of the pattern clock's at the slow corner.
set host_pins [::register_clock_pins host_clk]
set host_term [$block findBTerm host_clk]

for {set step 0} {$step < 6} {incr step} {
  set gap [expr {[::mean_arrival $register_pins pat_clk slow] - [::mean_arrival $host_pins host_clk slow]}]
  puts [format "post_cts: host_clk %.3f ns ahead of pat_clk" $gap]
  if {$gap <= $lead_window} break
  set cell [::insert_delay $block [[ord::get_db] findMaster [lindex $delay_cells 0]] clock_delay_host_$step host_clk \
    [[$host_term getNet] getITerms]]
  set index 0
  while {[::mean_arrival $register_pins pat_clk slow] - [::mean_arrival $host_pins host_clk slow] < -$lead_window
         && $index < [llength $delay_cells] - 1} {
    incr index
    $cell swapMaster [[ord::get_db] findMaster [lindex $delay_cells $index]]
    estimate_parasitics -placement
  }
  lappend delays $cell
}

foreach cell [concat $macro_root $delays] {
  set_dont_touch [get_cells [$cell getName]]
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
detailed_placement

report_tns
report_wns
report_worst_slack -min
