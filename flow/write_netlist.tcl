# ============================================================================
# write_netlist.tcl    Placed netlist without the scan outputs
# ============================================================================

# The equivalence check compares in functional mode, where the chains are
# not part of the design, so the scan output ports are dropped.
read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(NETLIST)
