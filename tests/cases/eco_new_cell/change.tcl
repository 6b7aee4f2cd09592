# ============================================================================
# change.tcl    Planted change: the test change with a cell added
# ============================================================================

# The change of eco/test_spare, and an antenna diode dropped on a fill cell
# beside spare group 083, which only test runs may do.

create_net eco_tx_valid_last
create_net eco_tx_idle
create_net eco_tx_data0_low
create_net eco_tx_data0

connect spare_g083_flop D       net6686
connect spare_g083_flop CLK     clock_tree_host_clk_1_12_net
connect spare_g083_flop RESET_B net17332
connect spare_g083_flop Q       eco_tx_valid_last

connect spare_g083_nor2_0 A net6686
connect spare_g083_nor2_0 B eco_tx_valid_last
connect spare_g083_nor2_0 Y eco_tx_idle

connect spare_g083_inv_0  A net6622
connect spare_g083_inv_0  Y eco_tx_data0_low
connect spare_g083_nor2_1 A eco_tx_data0_low
connect spare_g083_nor2_1 B eco_tx_idle
connect spare_g083_nor2_1 Y eco_tx_data0
connect output6622        A eco_tx_data0

place_instance eco_test_diode sg13g2_antennanp 1810.56 1598.94
