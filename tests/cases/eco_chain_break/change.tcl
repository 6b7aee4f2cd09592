# ============================================================================
# change.tcl    Planted change: a scan input moved off its chain
# ============================================================================

# The scan input of host_tx_data[32] follows host_tx_data[0] in its chain. It
# moves to a spare inverter whose input stays tied, which the stage accepts
# and the chain comparison must catch.

create_net eco_scan_break
connect spare_g088_inv_1 Y eco_scan_break
connect {u_host_link.host_tx_data[32]$_DFFE_PN0P_} SCD eco_scan_break
