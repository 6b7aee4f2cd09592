# ============================================================================
# change.tcl    Idle host bus holds host_tx_data[0] low
# ============================================================================

# Spare group 084 lies 53 um from the host_tx_valid flop and beside the
# output buffer output6639 of host_tx_data[0]. net6703 is the Q net of
# host_tx_valid (6 loads, 8 after the change) and net9712 its reset, net6639
# the Q net of host_tx_data[0]. The leaf of the host_tx_valid flop holds 8
# loads already, so the flop is clocked from clock_tree_host_clk_1_11_net,
# the only host_clk leaf within 400 um with fewer than 8 loads (7). It is
# 302 um away and 5 ps later at the fast corner.

create_net eco_tx_valid_last
create_net eco_tx_idle
create_net eco_tx_data0_low
create_net eco_tx_data0

# host_tx_valid one cycle late
connect spare_g084_flop D       net6703
connect spare_g084_flop CLK     clock_tree_host_clk_1_11_net
connect spare_g084_flop RESET_B net9712
connect spare_g084_flop Q       eco_tx_valid_last

# Idle from the second cycle without host_tx_valid
connect spare_g084_nor2_0 A net6703
connect spare_g084_nor2_0 B eco_tx_valid_last
connect spare_g084_nor2_0 Y eco_tx_idle

# Bit 0 low while idle
connect spare_g084_inv_0  A net6639
connect spare_g084_inv_0  Y eco_tx_data0_low
connect spare_g084_nor2_1 A eco_tx_data0_low
connect spare_g084_nor2_1 B eco_tx_idle
connect spare_g084_nor2_1 Y eco_tx_data0
connect output6639        A eco_tx_data0
