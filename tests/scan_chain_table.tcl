#!/usr/bin/env tclsh
# ============================================================================
# scan_chain_table.tcl    Testbench chain table from the STIL chain file
# ============================================================================

lassign $argv stil_file table_file
if {$table_file eq ""} {
  puts stderr "usage: scan_chain_table.tcl CHAINS.stil TABLE.svh"
  exit 2
}

set input [open $stil_file]
set text [read $input]
close $input

# Chains by scan input
set chains {}
foreach body [lrange [split [string map {ScanChain \x01} $text] \x01] 1 end] {
  regexp {^\s*"([^"]+)"} $body - name
  if {![regexp {ScanLength\s+(\d+)\s*;} $body - length] ||
      ![regexp {ScanIn\s+"scan_in\[(\d+)\]"} $body - scan_in] ||
      ![regexp {ScanOut\s+"scan_out\[(\d+)\]"} $body - scan_out]} {
    puts stderr "scan_chain_table: $name lacks a length, scan input or scan output"
    exit 1
  }
  regexp {ScanCells(.*);} $body - cell_list
  set cells [regexp -all {"[^"]+"} $cell_list]
  if {$cells != $length} {
    puts stderr "scan_chain_table: $name gives ScanLength $length but lists $cells cells"
    exit 1
  }
  set lockups [regexp -all {lockup latch} $body]
  dict set chains $scan_in [list $length $scan_out $lockups]
}

if {[dict size $chains] != 16} {
  puts stderr "scan_chain_table: [dict size $chains] chains in $stil_file, 16 expected"
  exit 1
}

# Table
set lengths {}
set outputs {}
set lockup_counts {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $chains $chain]} {
    puts stderr "scan_chain_table: no chain starts at scan_in\[$chain\]"
    exit 1
  }
  lassign [dict get $chains $chain] length scan_out lockups
  lappend lengths $length
  lappend outputs $scan_out
  lappend lockup_counts $lockups
}
if {[lsort -unique -integer $outputs] ne [lsort -integer $outputs]} {
  puts stderr "scan_chain_table: two chains end at one scan output"
  exit 1
}

set output [open $table_file w]
puts $output "// Generated from $stil_file"
puts $output "localparam int CHAIN_LENGTH  \[16\] = '{[join $lengths {, }]};"
puts $output "localparam int CHAIN_OUTPUT  \[16\] = '{[join $outputs {, }]};"
puts $output "localparam int CHAIN_LOCKUPS \[16\] = '{[join $lockup_counts {, }]};"
puts $output "localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$lengths];"
close $output
