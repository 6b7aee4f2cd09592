# ============================================================================
# change.tcl    Refused change: the planted change with a flipped spare
# ============================================================================

# The change of eco/test_spare, and its spare flop mirrored in its row.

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

flip_instance spare_g083_flop R180
