# ============================================================================
# metal_eco.tcl    Metal-only change on the routed database
# ============================================================================

read_db $::env(DATABASE)
set block   [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

source [file join [file dirname [info script]] fastroute.tcl]

# ----------------------------------------------------------------------------
# Change commands
# ----------------------------------------------------------------------------

set new_nets {}
set touched  [dict create]
set edited   [dict create]

proc find_pin {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$instance has no pin $pin"
  }
  return $iterm
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc is_spare {instance} {
  string match spare_* $instance
}

# Spares and their tie nets are dont_touch, which the database also holds
# against a new connection, so the marks are lifted for the edit alone.
proc edit_pin {iterm net} {
  dict set ::edited [[$iterm getInst] getName] [$iterm getInst]
  set objects [list [$iterm getInst]]
  foreach object [list [$iterm getNet] $net] {
    if {$object ne "NULL"} {
      lappend objects $object
    }
  }
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  foreach object $objects mark $held {
    $object setDoNotTouch $mark
  }
}

proc change_create_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $::block $name
  lappend ::new_nets $name
}

# A pin of a cell in the design may only leave its net for a net of this
# change. Spare pins may go anywhere but the supplies.
proc change_connect {instance pin name} {
  set iterm [find_pin $instance $pin]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net isSpecial]} {
    error "$name is a supply net"
  }
  set old [$iterm getNet]
  if {![is_spare $instance] && ($old eq "NULL" || $name ni $::new_nets)} {
    error "$instance/$pin is not a spare pin, and may only move from its net to a new one"
  }
  touch $old
  edit_pin $iterm $net
  touch $net
}

proc change_disconnect {instance pin} {
  if {![is_spare $instance]} {
    error "$instance is not a spare cell"
  }
  set iterm [find_pin $instance $pin]
  touch [$iterm getNet]
  edit_pin $iterm NULL
}

# Test runs only: ECO_TEST_CELLS=1 lets a change move, add, flip or resize a
# cell, and ECO_CELL_CHECK=0 lets it through, so that the later checks can be
# shown to catch it.
proc change_place_instance {instance master x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $instance]
  set units [$::block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}

proc change_move_instance {instance x y} {
  set inst [$::block findInst $instance]
  set units [$::block getDbUnitsPerMicron]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus $status
}

# The database turns a cell about its origin, so the cell is put back on its
# location and only its orientation differs.
proc change_flip_instance {instance orient} {
  set inst [$::block findInst $instance]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}

# A dont_touch cell refuses a new master, so the mark is lifted for the swap
# alone. The swap also keeps the origin, and the cell is put back on its
# location so that only its master differs.
proc change_resize_instance {instance master} {
  set inst [$::block findInst $instance]
  set held [$inst isDoNotTouch]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  $inst setDoNotTouch $held
}

# ----------------------------------------------------------------------------
# Cells before the change
# ----------------------------------------------------------------------------

proc cell_table {} {
  set rows {}
  foreach inst [$::block getInsts] {
    lappend rows [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $rows]
}

proc write_table {rows path} {
  set file [open $path w]
  puts $file [join $rows \n]
  close $file
}

set cells_before [cell_table]
write_table $cells_before $eco_dir/cells_before.txt

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# The change file runs in an interpreter that holds the change commands and
# nothing else, so any other command in it is refused.
set change [interp create -safe]
foreach command [$change eval {info commands}] {
  $change hide $command
}
$change invokehidden namespace delete {*}[$change invokehidden namespace children ::]
set commands {create_net connect disconnect}
if {[info exists ::env(ECO_TEST_CELLS)] && $::env(ECO_TEST_CELLS)} {
  lappend commands move_instance place_instance flip_instance resize_instance
}
foreach command $commands {
  $change alias $command change_$command
}

global_route -start_incremental

set file [open $::env(CHANGE)]
set text [read $file]
close $file
if {[catch {$change eval $text} message]} {
  puts "metal_eco: change refused: $message"
  exit 1
}
puts "metal_eco: [llength $new_nets] new nets, [dict size $touched] nets touched"

# Every touched net keeps exactly one driver, unless nothing is left on it.
foreach net [dict values $touched] {
  set drivers [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
  set loads [expr {[llength [$net getITerms]] - $drivers}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
    puts "metal_eco: net [$net getName] has $drivers drivers and $loads loads"
    exit 1
  }
}

# No input of an edited cell is left open, since a floating gate would
# draw current and read as either value.
foreach inst [dict values $edited] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "metal_eco: [$inst getName]/[[$iterm getMTerm] getName] is left open"
      exit 1
    }
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The router keeps a wire whose pins changed, so those wires are destroyed
# and routed again, and a net left with no pin is removed. Antennas are
# mended with metal bridges alone, because diodes would add cells.
foreach net [dict values $touched] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -output_drc $eco_dir/route_drc.rpt -bridge_antennas -no_timing -verbose 1
check_antennas -report_file $eco_dir/antennas.rpt

# ----------------------------------------------------------------------------
# Cells after the change
# ----------------------------------------------------------------------------

set cells_after [cell_table]
write_table $cells_after $eco_dir/cells_after.txt
if {$cells_after ne $cells_before} {
  set before [dict create]
  foreach row $cells_before {
    dict set before [lindex $row 0] $row
  }
  set changed 0
  foreach row $cells_after {
    set name [lindex $row 0]
    if {![dict exists $before $name] || [dict get $before $name] ne $row} {
      if {[incr changed] <= 10} {
        puts "metal_eco: cell changed: $row"
      }
    }
  }
  puts "metal_eco: $changed cells changed or added, [llength $cells_before] cells before, [llength $cells_after] after"
  if {!([info exists ::env(ECO_CELL_CHECK)] && $::env(ECO_CELL_CHECK) eq "0")} {
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and DEF go first.
write_db $eco_dir/eco.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/pseq_scan.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $eco_dir/final.spef

# A net whose pins do not all join in OpenROAD's extraction of the DEF, as
# sign-off runs it, stops the stage.
set flow_dir [file dirname [info script]]
set ::env(CHECK_DEF)  $eco_dir/final.def
set ::env(CHECK_SPEF) $eco_dir/split_check.spef
exec openroad -exit -no_init [file join $flow_dir extract_check.tcl] > $eco_dir/split_check.log 2>@1
if {[catch {exec python3 [file join $flow_dir .. scripts spef_split_nets.py] $eco_dir/split_check.spef 2>@ stderr} names]} {
  puts "metal_eco: nets extract in pieces: $names"
  exit 1
}
