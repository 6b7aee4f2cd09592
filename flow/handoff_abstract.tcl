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

# Fill cells carry no logic and are left out of both netlists.
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fill_masters [$master getName] 1
  }
}

write_verilog -remove_cells [dict keys $fill_masters] $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells [dict keys $fill_masters] $::env(POWER_NETLIST)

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
