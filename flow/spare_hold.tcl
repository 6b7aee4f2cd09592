# ============================================================================
# spare_hold.tcl    Spare cells held where placement put them
# ============================================================================

# Later legalizing moves only cells that are not FIRM, so the spare groups
# stay where the ECO list says they are.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "spare_hold: $held spare cells held"
