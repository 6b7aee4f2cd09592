# ============================================================================
# change.tcl    Idle host bus holds host_tx_data[0] low
# ============================================================================

# Spare group 088 lies 95 um from the host_tx_valid flop and 77 um from the
# output buffer output6543 of host_tx_data[0] on the north edge (centre to
# centre, x plus y). net6607 is the Q net of host_tx_valid (5 loads, 7
# after the change) and net9411 its reset's buffer input (6 loads, 7 after the
# change; the flop's own reset net9409 already drives 8), net6543 the Q net of
# host_tx_data[0]. The leaf of host_tx_valid holds 8 loads already, so the
# spare flop is clocked from clock_tree_host_clk_1_22_net, the nearest
# host_clk leaf with fewer than 8 loads (7, the link's response count),
# 186 um away.

create_net eco_tx_valid_last
create_net eco_tx_idle
create_net eco_tx_data0_low
create_net eco_tx_data0

# host_tx_valid one cycle late
connect spare_g088_flop D       net6607
connect spare_g088_flop CLK     clock_tree_host_clk_1_22_net
connect spare_g088_flop RESET_B net9411
connect spare_g088_flop Q       eco_tx_valid_last

# Idle from the second cycle without host_tx_valid
connect spare_g088_nor2_0 A net6607
connect spare_g088_nor2_0 B eco_tx_valid_last
connect spare_g088_nor2_0 Y eco_tx_idle

# Bit 0 low while idle
connect spare_g088_inv_0  A net6543
connect spare_g088_inv_0  Y eco_tx_data0_low
connect spare_g088_nor2_1 A eco_tx_data0_low
connect spare_g088_nor2_1 B eco_tx_idle
connect spare_g088_nor2_1 Y eco_tx_data0
connect output6543        A eco_tx_data0
