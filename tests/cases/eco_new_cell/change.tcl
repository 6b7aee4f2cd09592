# ============================================================================
# change.tcl    Planted change: the test change with a cell added
# ============================================================================

# The change of eco/test_spare, and an antenna diode dropped on a fill cell
# beside spare group 084, which only test runs may do.

create_net eco_tx_valid_last
create_net eco_tx_idle
create_net eco_tx_data0_low
create_net eco_tx_data0

connect spare_g084_flop D       net6703
connect spare_g084_flop CLK     clock_tree_host_clk_1_11_net
connect spare_g084_flop RESET_B net9712
connect spare_g084_flop Q       eco_tx_valid_last

connect spare_g084_nor2_0 A net6703
connect spare_g084_nor2_0 B eco_tx_valid_last
connect spare_g084_nor2_0 Y eco_tx_idle

connect spare_g084_inv_0  A net6639
connect spare_g084_inv_0  Y eco_tx_data0_low
connect spare_g084_nor2_1 A eco_tx_data0_low
connect spare_g084_nor2_1 B eco_tx_idle
connect spare_g084_nor2_1 Y eco_tx_data0
connect output6639        A eco_tx_data0

place_instance eco_test_diode sg13g2_antennanp 1880.64 1417.5
