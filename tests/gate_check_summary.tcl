#!/usr/bin/env tclsh
# ============================================================================
# gate_check_summary.tcl    Results of the open-gate bench runs
# ============================================================================

if {[llength $argv] == 0} {
  puts stderr "usage: gate_check_summary.tcl RUN.log ..."
  exit 2
}

set prefix "pseq_tb.dut."
set problems {}
set failures 0
set gates {}
set real_gates {}
set registers {}

# Logs
foreach log $argv {
  set input [open $log]
  set text [read $input]
  close $input

  set run [file rootname [file tail $log]]
  set exit_code ""
  set bench ""
  set changes 0
  foreach line [split $text \n] {
    if {[regexp {^gate_check: run (.*)$} $line - name]} {
      set run $name
    } elseif {[regexp {^gate_check: exit (\d+)$} $line - exit_code]} {
    } elseif {[regexp {^BENCH (PASS|FAIL)$} $line - word]} {
      set bench $word
    } elseif {[regexp {^gate_check: gate (\S+): (\d+) edges, (\d+) closed(, real gate)?$} $line - path edges closed real]} {
      set path [string map [list $prefix ""] $path]
      dict lappend gates $path [list $run $edges $closed]
      if {$real ne ""} {
        dict set real_gates $path 1
      }
    } elseif {[regexp {^gate_check: hold (\S+) (\S+): (\d+) closed edges, (\d+) changes$} $line - path register closed count]} {
      set path [string map [list $prefix ""] $path]
      set register [string map [list $prefix ""] $register]
      dict set registers $path $register [expr {[dict exists $registers $path $register] ?
        [dict get $registers $path $register] + $closed : $closed}]
      incr changes $count
    } elseif {[string match "gate_check: FAIL *" $line]} {
      if {[incr failures] <= 20} {
        puts $line
      }
    }
  }

  if {$exit_code eq "0" && $bench eq "PASS" && $changes == 0} {
    set result pass
  } else {
    set result "FAIL (exit [expr {$exit_code eq {} ? {none} : $exit_code}], bench [expr {$bench eq {} ? {no result} : $bench}], $changes changes)"
    lappend problems "run $run failed"
  }
  lappend runs [list $run $result]
}

# Runs
if {$failures > 20} {
  puts "gate_check: [expr {$failures - 20}] more FAIL lines in the logs"
}
puts ""
puts [format "%-24s %s" Run Result]
foreach entry $runs {
  puts [format "%-24s %s" {*}$entry]
}

# Gates
set open_gates 0
puts ""
puts [format "%-44s %5s %10s %10s %10s %9s" Gate Runs Edges Closed Checked Registers]
foreach path [lsort -dictionary [dict keys $gates]] {
  set edges 0
  set closed 0
  foreach entry [dict get $gates $path] {
    incr edges [lindex $entry 1]
    incr closed [lindex $entry 2]
  }
  set count 0
  set checked 0
  if {[dict exists $registers $path]} {
    set count [dict size [dict get $registers $path]]
    set checked [tcl::mathfunc::min {*}[dict values [dict get $registers $path]]]
  }
  if {[dict exists $real_gates $path]} {
    puts [format "%-44s %5d %10d %10d %10s %9d" $path [llength [dict get $gates $path]] $edges $closed "real gate" $count]
    continue
  }
  incr open_gates
  puts [format "%-44s %5d %10d %10d %10d %9d" $path [llength [dict get $gates $path]] $edges $closed $checked $count]
  if {$count == 0} {
    lappend problems "gate $path has no hold checker"
  }
  if {$closed == 0} {
    lappend problems "gate $path never closed in any run, so nothing behind it was checked"
  }
}

if {$open_gates == 0} {
  lappend problems "no open clock gate model reported, so no gate was checked"
}

# Registers
foreach path [lsort -dictionary [dict keys $registers]] {
  if {![dict exists $gates $path]} {
    lappend problems "checker names $path, which is not a clock gate model"
  }
  dict for {register closed} [dict get $registers $path] {
    if {$closed == 0 && ![dict exists $real_gates $path]} {
      lappend problems "$register was never behind a closed gate out of reset"
    }
  }
}

puts ""
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "gate_check: $problem"
  }
  puts "gate_check: FAILED"
  exit 1
}
if {[dict size $real_gates] > 0} {
  puts "gate_check: [dict size $real_gates] real gates not checked: [join [lsort -dictionary [dict keys $real_gates]] {, }]"
}
puts "gate_check: PASSED, $open_gates open gates checked in [llength $runs] runs"
