# ============================================================================
# scan_netlist.tcl    Stitched netlist with scan ports from the database
# ============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Stitch check
set missing {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend missing "scan_out\[$chain\]"
  }
}
if {[llength $missing] > 0} {
  error "scan_netlist: no net on [join $missing {, }]"
}

write_verilog $::env(NETLIST)
