# ============================================================================
# check_floorplan.tcl    Placed design against the floorplan and scan plan
# ============================================================================

# Run as: DEF=placed.def <layout tool> scripts/check_floorplan.tcl

set root         [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/plan.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set bank_master [list RM_IHPSG13_1P_1024x64_c2_bm_bist]
set dict_master [list RM_IHPSG13_1P_256x32_c2_bm_bist]
set log_master  [list RM_IHPSG13_2P_512x32_c2_bm_bist]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro [concat $bank_master $dict_master $log_master] {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0
set open_items 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# A miss that the project's pending list names is still run and printed, and
# is counted as open instead of failed. A listed key with no miss fails, so
# the list cannot go stale.
set pending_keys {}
set pending_file $root/signoff/pending
if {[file exists $pending_file]} {
  set list [open $pending_file]
  foreach line [split [read $list] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first ":" $key] < 0} {
      lappend pending_keys $key
    }
  }
  close $list
}

proc check_pending {key ok text} {
  global failures open_items pending_keys
  set listed [expr {[lsearch -exact $pending_keys $key] >= 0}]
  if {$ok && !$listed} {
    puts "pass  $text"
  } elseif {$ok} {
    puts "FAIL  $text, but signoff/pending still lists $key"
    incr failures
  } elseif {$listed} {
    puts "OPEN  $text (signoff/pending: $key)"
    incr open_items
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc near {a b tolerance} {
  expr {abs($a - $b) <= $tolerance}
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_target    52.0
set utilization_tolerance 5.0
set pin_halo_least        10.0
set host_column_least     400.0
set log_channel_least     [expr {$log_channel - 4.0}]
set dictionary_gap_least  200.0
set chain_count           16
set stitch_limit          200.0

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
check [near $utilization $utilization_target $utilization_tolerance] \
  [format "utilization %.1f%% of the core, target %.0f%%" $utilization $utilization_target]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc of_master {macros name} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

set banks        [of_master $macros $bank_master]
set dictionaries [of_master $macros $dict_master]
set fail_logs    [of_master $macros $log_master]

check [expr {[llength $banks] == 4 && [llength $dictionaries] == 8 && [llength $fail_logs] == 3}] \
  "macro count [llength $banks] banks, [llength $dictionaries] dictionaries, [llength $fail_logs] fail-log macros"

proc box {inst} {
  set b [$inst getBBox]
  list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
}

proc orient_is {inst expected} {
  check [expr {[$inst getOrient] eq $expected}] "[$inst getName] orientation [$inst getOrient], plan $expected"
}

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set row_h   3.78

# Bank block: 0 and 1 upper and facing north, 2 and 3 lower and facing south
lassign $banks bank0 bank1 bank2 bank3
foreach inst [list $bank0 $bank1] { orient_is $inst MX }
foreach inst [list $bank2 $bank3] { orient_is $inst R0 }
lassign [box $bank0] b0x0 b0y0 b0x1 b0y1
lassign [box $bank1] b1x0 b1y0 b1x1 b1y1
lassign [box $bank2] b2x0 b2y0 b2x1 b2y1
lassign [box $bank3] b3x0 b3y0 b3x1 b3y1
check [expr {[near $b0x0 [expr {$core_x0 + $west_channel}] 1.0] && [near $b2x0 $b0x0 0.5]}] \
  [format "west channel of %.1f um beside banks 0 and 2" [expr {$b0x0 - $core_x0}]]
check [expr {$b1x0 >= $b0x1 + $bank_gap - 0.5 && $b3x0 >= $b2x1 + $bank_gap - 0.5 && [near $b1x0 [expr {$b0x1 + $bank_gap}] 1.0]}] \
  "banks 1 and 3 east of banks 0 and 2, $bank_gap um apart"
check [expr {$b0y0 >= $b2y1 && [near $b0y0 $b2y1 $row_h]}] "upper bank row back to back with the lower row"
check [expr {$core_y1 - $b0y1 >= $north_strip - 4.0}] [format "north strip %.1f um above the banks" [expr {$core_y1 - $b0y1}]]

# Fail-log column in the north-east. FAIL1 and FAIL2 face each other across
# their channel, pin edge to pin edge.
lassign $fail_logs fail0 fail1 fail2
orient_is $fail0 MX
orient_is $fail1 R0
orient_is $fail2 MX
lassign [box $fail0] f0x0 f0y0 f0x1 f0y1
lassign [box $fail1] f1x0 f1y0 f1x1 f1y1
lassign [box $fail2] f2x0 f2y0 f2x1 f2y1
check [expr {[near $f0x1 [expr {$core_x1 - $east_gap}] 1.0] && [near $f1x1 $f0x1 0.5] && [near $f2x1 $f0x1 0.5]}] \
  "fail-log column at the east edge"
check [expr {[near $f0y1 $b0y1 $row_h]}] "FAIL0 level with the upper banks"
check [expr {[near $f1y1 $f0y0 $row_h]}] "FAIL1 back to back with FAIL0"
check [expr {$f1y0 - $f2y1 >= $log_channel_least}] [format "channel of %.1f um between FAIL1 and FAIL2" [expr {$f1y0 - $f2y1}]]
check [expr {$f0x0 - $b1x1 >= $host_column_least}] [format "host column %.1f um wide" [expr {$f0x0 - $b1x1}]]

# Dictionaries: column c holds group 2c below and 2c+1 above
set previous_x1 $core_x0
for {set column 0} {$column < 4} {incr column} {
  set lower [lindex $dictionaries [expr {2 * $column}]]
  set upper [lindex $dictionaries [expr {2 * $column + 1}]]
  orient_is $lower R0
  orient_is $upper R0
  lassign [box $lower] lx0 ly0 lx1 ly1
  lassign [box $upper] ux0 uy0 ux1 uy1
  check [expr {[near $lx0 $ux0 0.5] && $uy0 > $ly1}] "dictionary column $column holds group [expr {2 * $column}] below [expr {2 * $column + 1}]"
  check [expr {$lx0 - $previous_x1 >= $dictionary_gap_least}] [format "gap of %.1f um west of dictionary column $column" [expr {$lx0 - $previous_x1}]]
  check [expr {$uy1 < $b2y0 && $uy1 < $f2y0}] "dictionary column $column below the bank block and the fail-log column"
  set previous_x1 $lx1
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Every macro has a hard blockage that covers it and reaches past its pin
# edge, and no cell stands in one.
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set b [$blockage getBBox]
  lappend blockages [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}

foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  set covered 0
  foreach area $blockages {
    lassign $area bx0 by0 bx1 by1
    if {$bx0 > $x0 || $bx1 < $x1 || $by0 > $y0 || $by1 < $y1} continue
    if {[$inst getOrient] eq "MX"} {
      set halo [expr {$by1 - $y1}]
    } else {
      set halo [expr {$y0 - $by0}]
    }
    if {$halo >= $pin_halo_least} {
      set covered 1
    }
  }
  check $covered "[$inst getName] has a keep-out of at least $pin_halo_least um on its pin edge"
}

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
  lassign [box $inst] x0 y0 x1 y1
  foreach area $blockages {
    lassign $area bx0 by0 bx1 by1
    if {$x0 < $bx1 - 0.01 && $x1 > $bx0 + 0.01 && $y0 < $by1 - 0.01 && $y1 > $by0 + 0.01} {
      incr intruders
      break
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells in macro keep-outs"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

proc pin_center {bterm} {
  foreach pin [$bterm getBPins] {
    set b [$pin getBBox]
    return [list [um [expr {([$b xMin] + [$b xMax]) / 2}]] [um [expr {([$b yMin] + [$b yMax]) / 2}]]]
  }
  return {}
}

proc edge_of {x y} {
  global die_x0 die_y0 die_x1 die_y1
  if {[near $y $die_y0 2.0]} { return south }
  if {[near $y $die_y1 2.0]} { return north }
  if {[near $x $die_x0 2.0]} { return west }
  if {[near $x $die_x1 2.0]} { return east }
  return inside
}

set wrong_side {}
set south_order {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set center [pin_center $bterm]
  if {$center eq ""} {
    lappend wrong_side "$name unplaced"
    continue
  }
  lassign $center x y
  set edge [edge_of $x $y]
  switch -glob -- $name {
    pe_vector* - pe_compare* { set expected south }
    tg_edge_in*              { set expected west }
    tg_edge_out*             { set expected east }
    default                  { set expected north }
  }
  if {$edge ne $expected} {
    lappend wrong_side "$name on $edge"
  }
  if {$expected eq "north" && ($x < $b1x1 || $x > $f0x0)} {
    lappend wrong_side "$name outside the host column"
  }
  if {$expected eq "south" && [regexp {^pe_(vector|compare)\[(\d+)\]$} $name -> bus bit]} {
    set pin [expr {$bus eq "vector" ? $bit / 4 : $bit / 2}]
    set order [expr {$bus eq "vector" ? $bit % 4 : 4 + $bit % 2}]
    lappend south_order [list [expr {6 * $pin + $order}] $x $name]
  }
}
check [expr {[llength $wrong_side] == 0}] "pin sides by interface [lrange $wrong_side 0 4]"

set out_of_order 0
set last_x -1.0
foreach entry [lsort -integer -index 0 $south_order] {
  lassign $entry - x name
  if {$x <= $last_x} {
    incr out_of_order
  }
  set last_x $x
}
check [expr {$out_of_order == 0 && [llength $south_order] == 384}] \
  "south pins in tester pin order from the west, [llength $south_order] pins, $out_of_order out of order"

set edge_mismatch 0
for {set bit 0} {$bit < 160} {incr bit} {
  set west [pin_center [$block findBTerm "tg_edge_in\[$bit\]"]]
  set east [pin_center [$block findBTerm "tg_edge_out\[$bit\]"]]
  if {$west eq "" || $east eq ""} {
    incr edge_mismatch
    continue
  }
  set y [lindex $east 1]
  if {$y < $f2y0 - 400.0 || $y > $f2y0 || ![near [lindex $west 1] $y 0.5]} {
    incr edge_mismatch
  }
}
check [expr {$edge_mismatch == 0}] "edge bus at the middle band on both sides, $edge_mismatch bits off"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set settings {}
set config [open $root/flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*=\s*(\S+)} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
set fastroute [open $root/flow/fastroute.tcl]
set routing_layers [regexp -inline {set_routing_layers -signal (\S+)} [read $fastroute]]
close $fastroute

check [expr {[dict get $settings MIN_ROUTING_LAYER] eq "Metal1" && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"
             && [lindex $routing_layers 1] eq "Metal1-Metal5"}] \
  "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in {TopMetal1 TopMetal2}} {
      incr high_wires
      break
    }
  }
}
check [expr {$high_wires == 0}] "$high_wires signal nets above Metal5"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are followed from each scan_in port through the scan inputs of the
# flops. Before stitching there is none to follow, which is reported only.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Cells with one signal input and one signal output, as {input output odd},
# where odd marks an inverting output. Repair puts buffers, inverter pairs
# and delay cells of any kind on the chains, so they are told apart by their
# Liberty function and not by name.
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib

set repeaters [dict create]
proc repeater {master} {
  global repeaters
  set name [$master getName]
  if {[dict exists $repeaters $name]} {
    return [dict get $repeaters $name]
  }
  set inputs  {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT   { lappend inputs [$mterm getName] }
      OUTPUT  { lappend outputs [$mterm getName] }
      default { lappend inputs {} }
    }
  }
  set entry {}
  set cell [sta::find_liberty_cell $name]
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && $cell ne "NULL"} {
    lassign $inputs input
    lassign $outputs output
    set function [string map {" " "" "(" "" ")" ""} [[$cell find_liberty_port $output] function]]
    if {$function eq $input} {
      set entry [list $input $output 0]
    } elseif {$function eq "!$input"} {
      set entry [list $input $output 1]
    }
  }
  dict set repeaters $name $entry
  return $entry
}

# Chain elements behind a net, as {kind object odd}: scan inputs, lockup
# latches and scan outputs, through repeaters to any depth.
proc successors {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen  [dict create [$net getId] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net odd
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $odd]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin    [[$iterm getMTerm] getName]
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {$pin eq "SCD"} {
        lappend found [list cell $inst $odd]
        continue
      }
      if {$pin eq "D" && [$master getName] eq "sg13g2_dllrq_1"} {
        lappend found [list lockup $inst $odd]
        continue
      }
      set repeater [repeater $master]
      if {$repeater eq "" || $pin ne [lindex $repeater 0]} continue
      set next [[$inst findITerm [lindex $repeater 1]] getNet]
      if {$next eq "NULL" || [dict exists $seen [$next getId]]} continue
      dict set seen [$next getId] 1
      lappend queue [list $next [expr {$odd ^ [lindex $repeater 2]}]]
    }
  }
  return $found
}

proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && [llength [$net getBTerms]] == 0} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return unknown
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

proc center {inst} {
  lassign [box $inst] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

if {$scan_flops == 0} {
  puts "note  no scan flops yet, chains not checked"
} else {
  set lengths       {}
  set missing_locks 0
  set long_stitches 0
  set longest_stitch 0.0
  set broken        0
  set inverted      0
  set sync_ends     0
  set sync_lockups  0
  set walked        [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set previous ""
    set locked 0
    set odd 0
    while {1} {
      set next [successors $net]
      lassign [lindex $next 0] kind inst step
      if {[llength $next] != 1 || ($kind ne "port" && [dict exists $walked $inst])} {
        incr broken
        break
      }
      dict set walked $inst 1
      set odd [expr {$odd ^ $step}]
      if {$kind eq "cell"} {
        if {$odd} {
          incr inverted
        }
        if {$previous ne ""} {
          if {[clock_port_of $inst] ne [clock_port_of $previous] && !$locked} {
            incr missing_locks
          }
          lassign [center $inst] x y
          lassign [center $previous] px py
          set stitch [expr {abs($x - $px) + abs($y - $py)}]
          set longest_stitch [expr {max($longest_stitch, $stitch)}]
          if {$stitch > $stitch_limit} {
            incr long_stitches
          }
        }
        set previous $inst
        set locked 0
        set odd 0
        incr length
        set net [[$inst findITerm Q] getNet]
      } elseif {$kind eq "lockup"} {
        set locked 1
        if {$previous ne "" && [regexp {(sync|reset)[^.]*\.stage\\?\[0\\?\]} [$previous getName]]} {
          incr sync_lockups
        }
        set net [[$inst findITerm Q] getNet]
      } else {
        if {$odd} {
          incr inverted
        }
        if {$previous ne "" && [regexp {(sync|reset)[^.]*\.stage\\?\[0\\?\]} [$previous getName]]} {
          incr sync_ends
        }
        break
      }
    }
    lappend lengths $length
  }
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check [expr {[llength $lengths] == $chain_count && $shortest > 0 && $broken == 0}] \
    "$chain_count chains from scan_in to scan_out, $broken broken"
  check [expr {$inverted == 0}] "$inverted scan inputs and outputs behind an odd number of inverters"
  check [expr {$longest - $shortest <= 1}] "chain lengths $shortest to $longest"
  check [expr {$missing_locks == 0}] "$missing_locks clock-domain changes without a lockup latch"
  check [expr {$sync_ends == 0}] "$sync_ends chains end on a synchronizer's first stage"
  check [expr {$sync_lockups == 0}] "$sync_lockups lockup latches after a synchronizer's first stage"
  check_pending scan_stitch_length [expr {$long_stitches == 0}] \
    [format "%d stitches over %.1f um, longest %.1f um" $long_stitches $stitch_limit $longest_stitch]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
if {$open_items > 0} {
  puts "floorplan check: passed, $open_items open in signoff/pending"
} else {
  puts "floorplan check: all passed"
}
