# ============================================================================
# fifo_padding.tcl    Placement padding of the record-fetch FIFO and aligner
# ============================================================================

# The FIFO entries and their two read muxes lie under the edge bus, and at
# the full target density their wiring left the bus too few Metal3 and
# Metal5 tracks. Each of these cells is padded by a quarter of its width on
# either side, which holds them to 30% where the rest is placed at 45%.
set block  [ord::get_db_block]
set site_w [[lindex [$block getRows] 0] getSpacing]

# Entries and their clock gates
set fifo_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_record_fetch.g_fifo_entry*} [$inst getName]]} {
    dict set fifo_cells [$inst getName] $inst
  }
}

# Read muxes, the cells that the entries drive
foreach inst [dict values $fifo_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && ![[$load_inst getMaster] isSequential]} {
        dict set fifo_cells [$load_inst getName] $load_inst
      }
    }
  }
}

# The aligner's shift networks, every gate in the fan-in of the aligner
# bytes back to the registers. At 8.0 ns they filled the passage between the
# dictionary rows beside column 1 to the target density, and the trial
# route overflowed there by 23 tracks.
set queue {}
foreach inst [$block getInsts] {
  if {[string match {u_record_fetch.align_byte*} [$inst getName]]} {
    lappend queue $inst
  }
}
set aligner_cells 0
for {set head 0} {$head < [llength $queue]} {incr head} {
  foreach iterm [[lindex $queue $head] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach driver [$net getITerms] {
      set driver_inst [$driver getInst]
      set master [$driver_inst getMaster]
      if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      if {![dict exists $fifo_cells [$driver_inst getName]]} {
        dict set fifo_cells [$driver_inst getName] $driver_inst
        incr aligner_cells
        lappend queue $driver_inst
      }
    }
  }
}

# Padding in sites, by the cell's width
set by_padding [dict create]
foreach inst [dict values $fifo_cells] {
  set sites   [expr {[[$inst getMaster] getWidth] / $site_w}]
  set padding [expr {int(ceil($sites / 4.0))}]
  dict lappend by_padding $padding $inst
}

dict for {padding insts} $by_padding {
  set_placement_padding -instances $insts -left $padding -right $padding
}

puts "fifo_padding: [dict size $fifo_cells] cells padded, $aligner_cells of them in the aligner"
