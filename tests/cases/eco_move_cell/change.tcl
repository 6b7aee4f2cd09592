# ============================================================================
# change.tcl    Refused change: the planted change with a moved cell
# ============================================================================

# The change of eco/test_spare, and its spare flop moved by four sites.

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

move_instance spare_g088_flop 1932.96 1689.66
