# ============================================================================
# decap_trial.tcl    Decap arrangements on a routed database
# ============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]
set trial $::env(TRIAL)
set out   $::env(TRIAL_DIR)

source [file join [file dirname [info script]] fastroute.tcl]

proc decap_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

remove_fillers

switch $trial {
  post_route {
    # The stock flow's fill step, after detailed routing, with the
    # platform's default list
    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8}
  }
  pre_route {
    # Same sites, but every signal wire is drawn again with the decaps in
    # place
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        $inst setPlacementStatus FIRM
      }
    }
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route
    detailed_route -output_drc $out/route_drc.rpt -verbose 1
    if {[check_antennas]} {
      repair_antennas
      detailed_route -output_drc $out/route_drc.rpt -verbose 1
    }
    check_antennas
  }
  forced_sites {
    # The sites that a fill step blind to the wires would take, found on a
    # copy without signal wires and written for the forced trial
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    set sites [open $out/sites.txt w]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        puts $sites [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      }
    }
    close $sites
    puts [format "decap_trial: %s, %d decap cells" $trial [decap_count]]
    exit
  }
  forced {
    # Every free run takes decap, whatever wire passes over it
    set db [ord::get_db]
    set sites [open $out/sites.txt]
    while {[gets $sites line] >= 0} {
      lassign $line name master x y orient
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    close $sites
  }
  default {
    error "decap_trial: unknown trial $trial"
  }
}

global_connect
check_placement
puts [format "decap_trial: %s, %d decap cells" $trial [decap_count]]
write_db $out/trial.odb
write_def $out/final.def
