# ============================================================================
# eco_sram_hold.tcl    SRAM enables held low during scan shift
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

# Every cell of release 1.0 keeps its place. Fill goes first, so that the
# new cells find free sites, and comes back after routing.
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
remove_fillers

set frozen {}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend frozen $inst
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Hold condition
# ----------------------------------------------------------------------------

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_cell {block master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set test_mode [find_net $block u_tap.test_mode]
set test_mode_driver [driver_of $test_mode]

# The scan enable joins at the net of its tree nearest to the TAP. The
# tree has inverter pairs, so only nets of true polarity are taken.
set scan_en_nets {}
set pending [list [list [find_net $block scan_en] 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  if {!$inverted} {
    lappend scan_en_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set polarity $inverted
    } elseif {[string match sg13g2_inv_* $master]} {
      set polarity [expr {!$inverted}]
    } else {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [list [$out getNet] $polarity]
      }
    }
  }
}

lassign [location_of $test_mode_driver] tap_x tap_y
set scan_en_net NULL
set best_distance 0
foreach net $scan_en_nets {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [location_of $driver] x y
  set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  if {$scan_en_net eq "NULL" || $distance < $best_distance} {
    set scan_en_net $net
    set best_distance $distance
  }
}
puts [format "eco: scan_en taken from %s of %d nets of true polarity, %.1f um from the TAP" \
  [$scan_en_net getName] [llength $scan_en_nets] [expr {$best_distance / double($dbu)}]]

# Active-low hold: high in function, capture and BIST
set hold_n [odb::dbNet_create $block sram_hold_n]
set nand [add_cell $block sg13g2_nand2_1 sram_hold_nand $tap_x $tap_y]
[$nand findITerm A] connect $test_mode
[$nand findITerm B] connect $scan_en_net
[$nand findITerm Y] connect $hold_n

# ----------------------------------------------------------------------------
# Gates at the macro pins
# ----------------------------------------------------------------------------

set enable_pins {MEN WEN REN BIST_EN BIST_MEN BIST_WEN BIST_REN}

proc is_tied_low {net} {
  set driver [driver_of $net]
  expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"}
}

# One AND gate for each macro and enable net, next to the first pin that
# it serves. A pin tied low needs none.
set gates 0
set tied 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_(.*)$} $pin -> function] || [lsearch -exact $enable_pins $function] < 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco: [$inst getName]/$pin is not connected"
    }
    if {[is_tied_low $net]} {
      incr tied
      continue
    }
    dict lappend groups [$net getName] $iterm
  }
  dict for {net_name iterms} $groups {
    set name [format "sram_hold_and_%d" $gates]
    lassign [location_of [lindex $iterms 0]] x y
    set gate [add_cell $block sg13g2_and2_1 $name $x $y]
    set gated [odb::dbNet_create $block ${name}_x]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $gated
    }
    [$gate findITerm A] connect [find_net $block $net_name]
    [$gate findITerm B] connect $hold_n
    [$gate findITerm X] connect $gated
    incr gates
  }
}
puts "eco: $gates gates, $tied enable pins tied low"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# The hold net reaches every macro, so repair buffers it to the fanout and
# slew limits. Repair may touch only the nets that the gates joined, and
# only new cells move while the cells of release 1.0 are locked.
set open_nets [dict create [$hold_n getName] 1 [$test_mode getName] 1 [$scan_en_net getName] 1]
foreach inst [$block getInsts] {
  if {[string match sram_hold_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set open_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst $frozen {
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}

set_max_fanout 8 [current_design]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

foreach inst $frozen {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Wires of the nets whose pins changed are routed again, and those of every
# other net stay as they are.
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets routed again"
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_sram_hold_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_sram_hold_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement [dict keys $fill_masters]
global_connect
check_antennas

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
