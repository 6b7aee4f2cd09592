#!/usr/bin/env tclsh
# ============================================================================
# gate_scan_failures.tcl    Shift failures against the flops behind a gate
# ============================================================================

lassign $argv flops_file stil_file log_file
if {$log_file eq ""} {
  puts stderr "usage: gate_scan_failures.tcl FLOPS.txt CHAINS.stil SCAN_SHIFT.log"
  exit 2
}

proc read_lines {file} {
  set input [open $file]
  set lines [split [read $input] \n]
  close $input
  return $lines
}

# Flops behind the gate
set gated [dict create]
set gate ""
foreach line [read_lines $flops_file] {
  if {[regexp {^# (\S+)} $line - gate]} continue
  if {$line ne ""} {
    dict set gated $line 1
  }
}

# Chain and position of every scan cell, positions from the scan input
set chain -1
set in_cells 0
set places [dict create]
foreach line [read_lines $stil_file] {
  if {[regexp {^\s*ScanChain\s+"chain(\d+)"} $line - chain]} {
    set position 0
    set in_cells 0
  } elseif {[regexp {^\s*ScanCells\s*$} $line]} {
    set in_cells 1
  } elseif {$in_cells && [regexp {^\s*;} $line]} {
    set in_cells 0
  } elseif {$in_cells && [regexp {^\s*!?\s*"([^"]+)"} $line - cell]} {
    set cell [string map {\\ ""} $cell]
    dict set places $cell [list $chain $position]
    incr position
  }
}

set first_gated [dict create]
dict for {flop -} $gated {
  if {![dict exists $places $flop]} {
    puts "gate_scan_failures: $flop is behind $gate but in no chain"
    continue
  }
  lassign [dict get $places $flop] chain position
  dict lappend gated_by_chain $chain $position
  if {![dict exists $first_gated $chain] || $position < [dict get $first_gated $chain]} {
    dict set first_gated $chain $position
  }
}

# Shift results
set failed_chains [dict create]
set mismatches {}
set shift_failed 0
foreach line [read_lines $log_file] {
  if {[regexp {^\s+(\d+)\s+\d+\s+(\d+)\s+(-?\d+)\s+\d+\s+\d+\s+(\d+)\s+(\d+)\s*$} $line - chain length measured errors cell_errors]} {
    if {$errors > 0 || $cell_errors > 0 || $measured != $length} {
      dict set failed_chains $chain 1
    }
  } elseif {[regexp {^  chain (\d+) cell (\d+) (\S+): } $line - chain position cell]} {
    lappend mismatches [list $chain $position $cell $line]
  } elseif {[string match "*chain results FAILED*" $line]} {
    set shift_failed 1
  }
}

# Judgement
#
# Every failing chain must hold a flop behind the gate, no chain may show a
# wrong cell ahead of its first such flop, and at least one wrong cell must
# be behind the gate.
set problems {}
if {!$shift_failed || [dict size $failed_chains] == 0} {
  lappend problems "the shift did not fail"
}
foreach chain [lsort -integer [dict keys $failed_chains]] {
  if {![dict exists $first_gated $chain]} {
    lappend problems "chain $chain failed but holds no flop behind $gate"
  }
}
set named 0
foreach mismatch $mismatches {
  lassign $mismatch chain position cell line
  if {[dict exists $gated $cell]} {
    incr named
    puts "behind the gate: [string trim $line]"
  } elseif {![dict exists $first_gated $chain] || $position < [dict get $first_gated $chain]} {
    lappend problems "cell $position of chain $chain ($cell) is wrong ahead of every flop behind $gate"
  }
}
if {$named == 0} {
  lappend problems "no wrong cell is behind $gate"
}

puts "gate_scan_failures: $gate drives [dict size $gated] flops in chains [lsort -integer [dict keys $first_gated]]"
puts "gate_scan_failures: failing chains [lsort -integer [dict keys $failed_chains]], $named of [llength $mismatches] reported cells behind the gate"
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "gate_scan_failures: $problem"
  }
  exit 1
}
