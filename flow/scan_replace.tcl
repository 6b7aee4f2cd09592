# ============================================================================
# scan_replace.tcl    Flops swapped for their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Flops to swap, listed first because the loop below changes the block
set plain {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}

# The TAP's flops stay plain, because they hold the test mode during shift.
# The scan master has two more pins, so each cell is made again under its
# own name. This runs before the power grid, after which such swaps crash.
set swapped 0
set kept    0
foreach inst $plain {
  set name [$inst getName]
  if {[string match u_tap.* $name]} {
    incr kept
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set master [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan_replace: $swapped flops swapped, $kept TAP flops kept"
