# ============================================================================
# change.tcl    Idle host bus holds host_tx_data[0] low
# ============================================================================

# Spare group 083 lies 76 um from the host_tx_valid flop, and 330 um from
# the output buffer output6622 of host_tx_data[0] on the north edge. net6686
# is the Q net of host_tx_valid (5 loads, 7 after the change) and net17332
# its reset, net6622 the Q net of host_tx_data[0]. The leaves of both flops
# hold 8 loads already, so the spare flop is clocked from
# clock_tree_host_clk_1_12_net, the only host_clk leaf within 500 um with
# fewer than 8 loads (7, the link's queue tail), 453 um away.

create_net eco_tx_valid_last
create_net eco_tx_idle
create_net eco_tx_data0_low
create_net eco_tx_data0

# host_tx_valid one cycle late
connect spare_g083_flop D       net6686
connect spare_g083_flop CLK     clock_tree_host_clk_1_12_net
connect spare_g083_flop RESET_B net17332
connect spare_g083_flop Q       eco_tx_valid_last

# Idle from the second cycle without host_tx_valid
connect spare_g083_nor2_0 A net6686
connect spare_g083_nor2_0 B eco_tx_valid_last
connect spare_g083_nor2_0 Y eco_tx_idle

# Bit 0 low while idle
connect spare_g083_inv_0  A net6622
connect spare_g083_inv_0  Y eco_tx_data0_low
connect spare_g083_nor2_1 A eco_tx_data0_low
connect spare_g083_nor2_1 B eco_tx_idle
connect spare_g083_nor2_1 Y eco_tx_data0
connect output6622        A eco_tx_data0
