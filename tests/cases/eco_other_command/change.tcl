# ============================================================================
# change.tcl    Refused change: a loop around the change commands
# ============================================================================

create_net eco_probe
foreach pin {A B} {
  connect spare_g000_nand2_0 $pin eco_probe
}
