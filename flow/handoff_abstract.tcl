# ============================================================================
# handoff_abstract.tcl    Abstract LEF and final netlists of the block
# ============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set open_ports {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_[io]*} [$bterm getName]] && [$bterm getNet] eq "NULL"} {
    lappend open_ports [$bterm getName]
  }
}
if {[llength $open_ports] > 0} {
  error "handoff_abstract: scan ports without a net: [join $open_ports {, }]"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The supply netlist holds every cell that has a device in the kit's CDL,
# decaps included, so that LVS and power analysis of the chip see them. The
# logical netlist holds every cell with a signal pin, which leaves out the
# decaps as well, because timing and simulation have nothing to read there.

# Device count of each kit cell
set table $::env(CELL_DEVICES)
if {![file isfile $table] || [file size $table] == 0} {
  error "handoff_abstract: no device table $table"
}
set devices [dict create]
set channel [open $table]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name count
  dict set devices $name $count
}
close $channel

set placed [dict create]
foreach inst [$block getInsts] {
  dict incr placed [[$inst getMaster] getName]
}

# Cells to leave out of each netlist
set no_device {}
set no_signal {}
set unknown {}
foreach name [lsort [dict keys $placed]] {
  if {$name ni $::env(MACROS)} {
    if {![dict exists $devices $name]} {
      lappend unknown $name
    } elseif {[dict get $devices $name] == 0} {
      lappend no_device $name
    }
  }
  set signal 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend no_signal $name
  }
}
if {[llength $unknown] > 0} {
  error "handoff_abstract: cells in neither the CDL nor the macro list: [join $unknown {, }]"
}

foreach {file names} [list $::env(NETLIST) $no_signal $::env(POWER_NETLIST) $no_device] {
  set counts [lmap name $names {string cat $name " " [dict get $placed $name]}]
  puts "handoff_abstract: [file tail $file] leaves out [join $counts {, }]"
}

write_verilog -remove_cells $no_signal $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $no_device $::env(POWER_NETLIST)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The grid also ends its straps on the die edge, where the flow made pins of
# them. Those shapes are dropped here, so that the supply pins of the
# abstract are the TopMetal2 taps alone.
proc on_die_edge {box die} {
  expr {[$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin]
        || [$box xMax] >= [$die xMax] || [$box yMax] >= [$die yMax]}
}

foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "handoff_abstract: no $net_name pin"
  }
  set taps 0
  foreach bpin [$bterm getBPins] {
    set edge 0
    foreach box [$bpin getBoxes] {
      if {[on_die_edge $box $die] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        set edge 1
      }
    }
    if {$edge} {
      odb::dbBPin_destroy $bpin
    } else {
      incr taps
    }
  }
  puts "handoff_abstract: $net_name keeps $taps TopMetal2 taps"
  if {$taps == 0} {
    error "handoff_abstract: $net_name has no TopMetal2 tap"
  }
}

# Every layer that the block uses is closed over the whole die, so that the
# top routes nothing across it.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
