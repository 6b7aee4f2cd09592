# ============================================================================
# scan_chains.tcl    Scan chain definition written from the database
# ============================================================================

# Run as: DATABASE=6_final.odb CHAINS=final_chains.stil <layout tool> scripts/scan_chains.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

set chain_count 16

# Single-input, single-output cells that the repair steps put on scan paths,
# with their inversion
set path_cells {
  sg13g2_buf_*     0
  sg13g2_dlygate*  0
  sg13g2_inv_*     1
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Clock port behind a flop, back through buffers, inverters and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan_chains: no clock port found behind [$inst getName]"
}

# Chain elements reached from a net, each as {kind object inversion}: a scan
# cell by its SCD pin, a lockup latch by its D pin or a scan output port.
# The search runs through every path cell on the net, so it also walks the
# functional buffers of a flop output and must find exactly one element.
proc successors {net} {
  global path_cells
  set found {}
  set queue [list [list $net 0]]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversion
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1

    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set pin    [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list cell $inst $inversion]
        continue
      }
      if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        lappend found [list lockup $inst $inversion]
        continue
      }
      foreach {pattern inverts} $path_cells {
        if {![string match $pattern $master]} continue
        set inputs  0
        set outputs {}
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} {
            incr inputs
          } elseif {[$other isOutputSignal]} {
            lappend outputs $other
          }
        }
        if {$inputs != 1 || [llength $outputs] != 1} {
          error "scan_chains: [$inst getName] ($master) is not a single-input, single-output cell"
        }
        set next [[lindex $outputs 0] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversion ^ $inverts}]]
        }
        break
      }
    }
  }
  return $found
}

# Nets that leave a cell toward the chain, each with its inversion
proc outputs_of {inst} {
  set nets {}
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [list [$iterm getNet] [expr {$pin eq "Q_N"}]]
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Chains from scan input to scan output
# ----------------------------------------------------------------------------

set scan_cells 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_cells
  }
}

set chains {}
set taken [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_chains: no net on scan_in\[$chain\]"
  }
  set starts [list [list [$port getNet] 0]]
  set cells {}
  set lockups {}
  set clock ""
  set scan_out ""
  set inversion 0
  set since_cell 0

  while {$scan_out eq ""} {
    set found {}
    foreach start $starts {
      lassign $start net start_inversion
      foreach element [successors $net] {
        lset element 2 [expr {[lindex $element 2] ^ $start_inversion}]
        lappend found $element
      }
    }
    set where "after [llength $cells] cells at [join [lmap start $starts {[lindex $start 0] getName}] {, }]"
    if {[llength $found] == 0} {
      error "scan_chains: chain $chain breaks $where, no scan cell, lockup latch or scan_out follows"
    }
    if {[llength $found] > 1} {
      set names [lmap element $found {
        expr {[lindex $element 0] eq "port" ? [lindex $element 1] : [[lindex $element 1] getName]}
      }]
      error "scan_chains: chain $chain forks $where into [join $names {, }]"
    }

    lassign [lindex $found 0] kind object step
    set inversion  [expr {$inversion ^ $step}]
    set since_cell [expr {$since_cell ^ $step}]
    switch $kind {
      cell {
        set name [$object getName]
        if {[dict exists $taken $name]} {
          error "scan_chains: chain $chain reaches $name $where, already in chain [dict get $taken $name]"
        }
        dict set taken $name $chain
        if {$clock eq ""} {
          set clock [clock_of $object]
        }
        lappend cells [list $name $since_cell]
        set since_cell 0
        set starts [outputs_of $object]
      }
      lockup {
        lappend lockups [list [llength $cells] [$object getName]]
        set starts [list [list [[$object findITerm Q] getNet] 0]]
      }
      port {
        set scan_out $object
      }
    }
  }
  dict set chains $chain [list $cells $lockups $clock $scan_out $inversion]
}

# ----------------------------------------------------------------------------
# Chain checks
# ----------------------------------------------------------------------------

if {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  error "scan_chains: more than $chain_count scan inputs"
}

set lengths {}
set outputs {}
dict for {chain entry} $chains {
  lappend lengths [llength [lindex $entry 0]]
  lappend outputs [lindex $entry 3]
}
if {[llength [lsort -unique $outputs]] != $chain_count} {
  error "scan_chains: chains share a scan output ([join $outputs {, }])"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  error "scan_chains: chain lengths $shortest to $longest differ by more than one flop"
}
if {[dict size $taken] != $scan_cells} {
  error "scan_chains: [dict size $taken] of $scan_cells scan cells are on a chain"
}

# ----------------------------------------------------------------------------
# STIL
# ----------------------------------------------------------------------------

# Only the routed database gives the definition that the tester loads.
set scan_net [[$block findBTerm "scan_in\[0\]"] getNet]
set out [open $::env(CHAINS) w]
puts $out "STIL 1.0;"
puts $out ""
if {[$scan_net getWire] ne "NULL"} {
  puts $out "// Generated by scripts/scan_chains.tcl from the final routed database of pseq."
  puts $out "// make chains_view copies it to views/pseq_chains.stil. Do not edit."
} else {
  puts $out "// Generated by scripts/scan_chains.tcl from the placed database of pseq."
  puts $out "// make place writes it again. The tester loads the one from the final database."
}
puts $out "// A ! before a cell marks data inverted on the way from the cell or scan input"
puts $out "// ahead of it. ScanInversion 1 marks a scan output inverted from its scan input."
puts $out ""
puts $out "ScanStructures {"

set inverted_cells 0
dict for {chain entry} $chains {
  lassign $entry cells lockups clock scan_out inversion
  puts $out "  ScanChain \"chain$chain\" {"
  puts $out "    ScanLength [llength $cells];"
  puts $out "    ScanIn \"scan_in\[$chain\]\";"
  puts $out "    ScanOut \"$scan_out\";"
  puts $out "    ScanInversion $inversion;"
  puts $out "    ScanEnable \"scan_en\";"
  puts $out "    ScanMasterClock \"$clock\";"
  foreach lockup $lockups {
    lassign $lockup position name
    puts $out "    // lockup latch $name ahead of cell $position"
  }
  puts $out "    ScanCells"
  foreach cell $cells {
    lassign $cell name inverted
    if {$inverted} {
      puts $out "    ! \"$name\""
      incr inverted_cells
    } else {
      puts $out "      \"$name\""
    }
  }
  puts $out "    ;"
  puts $out "  }"
}

puts $out "}"
close $out

puts "scan_chains: $chain_count chains of $shortest to $longest cells, $inverted_cells inverted cells, written to $::env(CHAINS)"
