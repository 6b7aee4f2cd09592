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

proc fail {message} {
  puts stderr "scan_chain_table: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

# Comments are kept as tokens, because the lockup latches are named in them.
set token_pattern {//[^\n]*|"[^"]*"|[{};!]|[^\s{};!"]+}
set tokens [regexp -all -inline $token_pattern $text]
set rest [string trim [regsub -all $token_pattern $text ""]]
if {$rest ne ""} {
  fail "unparsed text [string range $rest 0 40] in $stil_file"
}
set position 0

proc next_token {} {
  global tokens position stil_file
  while {$position < [llength $tokens]} {
    set token [lindex $tokens $position]
    incr position
    if {![string match //* $token] || [string match "// lockup latch *" $token]} {
      return $token
    }
  }
  fail "$stil_file ends inside ScanStructures"
}

proc expect {wanted context} {
  set token [next_token]
  if {$token ne $wanted} {
    fail "$context: '$wanted' expected, found '$token'"
  }
}

proc quoted {context} {
  set token [next_token]
  if {![regexp {^"(.*)"$} $token - value]} {
    fail "$context: quoted name expected, found '$token'"
  }
  return $value
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

expect STIL header
expect 1.0 header
expect {;} header
set token [next_token]
while {[string match "// lockup latch *" $token]} {
  set token [next_token]
}
if {$token ne "ScanStructures"} {
  fail "ScanStructures expected, found '$token'"
}
expect "\{" ScanStructures

set chains {}
while {[set token [next_token]] ne "\}"} {
  if {$token ne "ScanChain"} {
    fail "unparsed element '$token' in ScanStructures"
  }
  set name [quoted ScanChain]
  expect "\{" $name
  set length -1
  set scan_in ""
  set scan_out ""
  set inversion 0
  set lockups 0
  set cells {}
  while {[set token [next_token]] ne "\}"} {
    switch -glob -- $token {
      ScanLength {
        set length [next_token]
        if {![string is digit -strict $length]} {
          fail "$name: ScanLength '$length'"
        }
        expect {;} $name
      }
      ScanIn {
        if {![regexp {^scan_in\[(\d+)\]$} [quoted $name] - scan_in]} {
          fail "$name: ScanIn is not a scan_in port"
        }
        expect {;} $name
      }
      ScanOut {
        if {![regexp {^scan_out\[(\d+)\]$} [quoted $name] - scan_out]} {
          fail "$name: ScanOut is not a scan_out port"
        }
        expect {;} $name
      }
      ScanInversion {
        set inversion [next_token]
        if {$inversion ni {0 1}} {
          fail "$name: ScanInversion '$inversion'"
        }
        expect {;} $name
      }
      ScanEnable {
        quoted $name
        expect {;} $name
      }
      ScanMasterClock {
        quoted $name
        while {[set token [next_token]] ne ";"} {
          if {![regexp {^".*"$} $token]} {
            fail "$name: clock name expected, found '$token'"
          }
        }
      }
      "// lockup latch *" {
        incr lockups
      }
      ScanCells {
        set inverted 0
        while {[set token [next_token]] ne ";"} {
          if {$token eq "!"} {
            set inverted [expr {!$inverted}]
            continue
          }
          if {![regexp {^"(.+)"$} $token - cell]} {
            fail "$name: cell name expected, found '$token'"
          }
          lappend cells [list $cell $inverted]
          set inverted 0
        }
      }
      default {
        fail "unparsed element '$token' in $name"
      }
    }
  }
  if {$length < 0 || $scan_in eq "" || $scan_out eq ""} {
    fail "$name lacks a length, scan input or scan output"
  }
  if {[llength $cells] != $length} {
    fail "$name gives ScanLength $length but lists [llength $cells] cells"
  }
  if {[dict exists $chains $scan_in]} {
    fail "two chains start at scan_in\[$scan_in\]"
  }
  dict set chains $scan_in [list $length $scan_out $lockups $inversion $cells]
}
foreach token [lrange $tokens $position end] {
  if {![string match //* $token]} {
    fail "unparsed element '$token' after ScanStructures"
  }
}

if {[dict size $chains] != 16} {
  fail "[dict size $chains] chains in $stil_file, 16 expected"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set lengths {}
set outputs {}
set lockup_counts {}
set inversions {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "no chain starts at scan_in\[$chain\]"
  }
  lassign [dict get $chains $chain] length scan_out lockups inversion
  lappend lengths $length
  lappend outputs $scan_out
  lappend lockup_counts $lockups
  lappend inversions "1'b$inversion"
}
if {[lsort -unique -integer $outputs] ne [lsort -integer $outputs]} {
  fail "two chains end at one scan output"
}

# Each cell is read at its Q pin by its instance name in the netlist, where
# the database escapes are dropped and the name becomes an escaped identifier.
set output [open $table_file w]
puts $output "// Generated from $stil_file"
puts $output "localparam int   CHAIN_LENGTH   \[16\] = '{[join $lengths {, }]};"
puts $output "localparam int   CHAIN_OUTPUT   \[16\] = '{[join $outputs {, }]};"
puts $output "localparam int   CHAIN_LOCKUPS  \[16\] = '{[join $lockup_counts {, }]};"
puts $output "localparam logic CHAIN_INVERTED \[16\] = '{[join $inversions {, }]};"
puts $output "localparam int   LONGEST_CHAIN       = [tcl::mathfunc::max {*}$lengths];"
puts $output ""
puts $output "task automatic check_cells(input int cycle);"
for {set chain 0} {$chain < 16} {incr chain} {
  set parity 0
  set index 0
  foreach cell [lindex [dict get $chains $chain] 4] {
    lassign $cell name inverted
    set parity [expr {$parity ^ $inverted}]
    set instance [string map {\\ {}} $name]
    puts $output "  check_cell(cycle, $chain, $index, 1'b$parity, dut.\\$instance .Q, \"$instance\");"
    incr index
  }
}
puts $output "endtask"
close $output
