#!/usr/bin/env tclsh
# ============================================================================
# scan_chain_swap.tcl    Chain definition copy with two cells swapped
# ============================================================================

lassign $argv stil_file swapped_file chain position
if {![string is digit -strict $position]} {
  puts stderr "usage: scan_chain_swap.tcl CHAINS.stil SWAPPED.stil CHAIN POSITION"
  exit 2
}
if {![file exists $stil_file]} {
  puts stderr "scan_chain_swap: no chain definition $stil_file, run make final"
  exit 1
}

set input [open $stil_file]
set lines [split [read $input] \n]
close $input

# Cell lines of the chain
set in_chain 0
set in_cells 0
set cell_lines {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*ScanChain\s+"([^"]+)"} $line - name]} {
    set in_chain [expr {$name eq "chain$chain"}]
  } elseif {$in_chain && [regexp {^\s*ScanCells\s*$} $line]} {
    set in_cells 1
  } elseif {$in_cells && [regexp {^\s*;\s*$} $line]} {
    break
  } elseif {$in_cells} {
    lappend cell_lines $index
  }
}

set first  [lindex $cell_lines $position]
set second [lindex $cell_lines $position+1]
if {$second eq ""} {
  puts stderr "scan_chain_swap: chain $chain has no cells $position and [expr {$position + 1}]"
  exit 1
}

# An inversion between the two would give them equal bits after the flush,
# and the swap could pass unseen there.
set pattern {^(\s*)(!?\s*)"([^"]+)"\s*$}
if {![regexp $pattern [lindex $lines $first] - - - first_name] ||
    ![regexp $pattern [lindex $lines $second] - indent mark second_name]} {
  puts stderr "scan_chain_swap: cell lines of chain $chain not understood"
  exit 1
}
if {[string trim $mark] ne ""} {
  puts stderr "scan_chain_swap: cell [expr {$position + 1}] of chain $chain is inverted, pick another pair"
  exit 1
}

lset lines $first  [string map [list "\"$first_name\"" "\"$second_name\""] [lindex $lines $first]]
lset lines $second [string map [list "\"$second_name\"" "\"$first_name\""] [lindex $lines $second]]

set output [open $swapped_file w]
puts -nonewline $output [join $lines \n]
close $output

# Names as the testbench prints them
puts [string map {\\ {}} $first_name]
puts [string map {\\ {}} $second_name]
