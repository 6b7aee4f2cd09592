# ============================================================================
# scan_chains.tcl    Scan chain definition written from the database
# ============================================================================

# Run as: DATABASE=3_place.odb CHAINS=pseq.stil <layout tool> scripts/scan_chains.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Clock port behind a flop, back through buffers and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

# Next element of a chain from a net: a scan input, a lockup latch or a
# scan output port, looked for through the buffers that repair added.
proc successor {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SCD"} {
      return [list cell $inst]
    }
    if {$pin eq "D" && [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      return [list lockup $inst]
    }
  }
  if {$depth < 6} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set found [successor [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return {}
}

set out [open $::env(CHAINS) w]
puts $out "STIL 1.0;"
puts $out ""
puts $out "ScanStructures {"

for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set cells {}
  set lockups {}
  set scan_out ""
  while {$scan_out eq ""} {
    lassign [successor $net] kind inst
    switch $kind {
      cell   {
        if {[llength $cells] == 0} {
          set clock [clock_of $inst]
        }
        lappend cells [$inst getName]
        set net [[$inst findITerm Q] getNet]
      }
      lockup {
        lappend lockups [list [llength $cells] [$inst getName]]
        set net [[$inst findITerm Q] getNet]
      }
      port   { set scan_out $inst }
      default { error "scan_chains: chain $chain breaks after [llength $cells] cells" }
    }
  }

  puts $out "  ScanChain \"chain$chain\" {"
  puts $out "    ScanLength [llength $cells];"
  puts $out "    ScanIn \"scan_in\[$chain\]\";"
  puts $out "    ScanOut \"$scan_out\";"
  puts $out "    ScanEnable \"scan_en\";"
  puts $out "    ScanMasterClock \"$clock\";"
  foreach lockup $lockups {
    lassign $lockup position name
    puts $out "    // lockup latch $name ahead of cell $position"
  }
  puts $out "    ScanCells"
  foreach cell $cells {
    puts $out "      \"$cell\""
  }
  puts $out "    ;"
  puts $out "  }"
}

puts $out "}"
close $out
puts "scan_chains: $chain chains written to $::env(CHAINS)"
