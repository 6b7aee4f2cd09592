# ============================================================================
# change.tcl    Planted change: the test change with a cell added
# ============================================================================

# The change of eco/test_spare, and an antenna diode dropped on a fill cell
# beside spare group 088, which only test runs may do.

create_net eco_tx_valid_last
create_net eco_tx_idle
create_net eco_tx_data0_low
create_net eco_tx_data0

connect spare_g088_flop D       net6607
connect spare_g088_flop CLK     clock_tree_host_clk_1_22_net
connect spare_g088_flop RESET_B net9411
connect spare_g088_flop Q       eco_tx_valid_last

connect spare_g088_nor2_0 A net6607
connect spare_g088_nor2_0 B eco_tx_valid_last
connect spare_g088_nor2_0 Y eco_tx_idle

connect spare_g088_inv_0  A net6543
connect spare_g088_inv_0  Y eco_tx_data0_low
connect spare_g088_nor2_1 A eco_tx_data0_low
connect spare_g088_nor2_1 B eco_tx_idle
connect spare_g088_nor2_1 Y eco_tx_data0
connect output6543        A eco_tx_data0

place_instance eco_test_diode sg13g2_antennanp 1927.68 1693.44
