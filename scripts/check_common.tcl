# ============================================================================
# check_common.tcl    Verdicts and pending list for own checks
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

set failures   0
set open_items 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# A miss under a key of signoff/pending is printed and counted as open. A
# listed key whose check passes fails, so that the list cannot go stale.
set pending_keys {}
set pending_file $root/signoff/pending
if {[file exists $pending_file]} {
  set list [open $pending_file]
  foreach line [split [read $list] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first ":" $key] < 0} {
      lappend pending_keys $key
    }
  }
  close $list
}

proc check_pending {key ok text} {
  global failures open_items pending_keys
  set listed [expr {[lsearch -exact $pending_keys $key] >= 0}]
  if {$ok && !$listed} {
    puts "pass  $text"
  } elseif {$ok} {
    puts "FAIL  $text, but signoff/pending still lists $key"
    incr failures
  } elseif {$listed} {
    puts "OPEN  $text (signoff/pending: $key)"
    incr open_items
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc verdict {name} {
  global failures open_items
  if {$failures > 0} {
    puts "$name: $failures failed"
    exit 1
  }
  if {$open_items > 0} {
    puts "$name: passed, $open_items open in signoff/pending"
  } else {
    puts "$name: all passed"
  }
  exit 0
}

proc require_file {path} {
  if {![file isfile $path]} {
    puts "FAIL  missing input $path"
    exit 1
  }
}
