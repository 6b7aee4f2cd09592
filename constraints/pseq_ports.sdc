# ============================================================================
# pseq_ports.sdc    Port budgets, drivers, loads and derates
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set_load 0.010 [get_ports {pe_vector[*] tg_edge_out[*] scan_out[*]}]
set_load 0.020 [get_ports {host_rx_ready host_tx_valid host_tx_data[*] tap_tdo}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Pattern clock interfaces
# ----------------------------------------------------------------------------

set pattern_outside [at_mean_arrival pat_clk]

# Pin electronics, south edge
set_output_delay {*}$pattern_outside -max 3.5 [get_ports {pe_vector[*]}]
set_output_delay {*}$pattern_outside -min 0.0 [get_ports {pe_vector[*]}]
set_input_delay  {*}$pattern_outside -max 4.5 [get_ports {pe_compare[*]}]
set_input_delay  {*}$pattern_outside -min 0.0 [get_ports {pe_compare[*]}]

# Edge-placement bus, west in and east out
set_input_delay  {*}$pattern_outside -max 5.5 [get_ports {tg_edge_in[*]}]
set_input_delay  {*}$pattern_outside -min 0.0 [get_ports {tg_edge_in[*]}]
set_output_delay {*}$pattern_outside -max 5.0 [get_ports {tg_edge_out[*]}]
set_output_delay {*}$pattern_outside -min 0.0 [get_ports {tg_edge_out[*]}]

# Scan ports, 40% of the pattern period in every mode
set scan_budget [expr {0.4 * $pattern_period}]
set_input_delay  {*}$pattern_outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$pattern_outside -min 0.0          [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$pattern_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$pattern_outside -min 0.0          [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Host link, 40% of the host period
# ----------------------------------------------------------------------------

set host_outside [at_mean_arrival host_clk]
set host_budget  [expr {0.4 * $host_period}]

set_input_delay  {*}$host_outside -max $host_budget [get_ports {host_rx_valid host_rx_data[*] host_tx_ready}]
set_input_delay  {*}$host_outside -min 0.0          [get_ports {host_rx_valid host_rx_data[*] host_tx_ready}]
set_output_delay {*}$host_outside -max $host_budget [get_ports {host_rx_ready host_tx_valid host_tx_data[*]}]
set_output_delay {*}$host_outside -min 0.0          [get_ports {host_rx_ready host_tx_valid host_tx_data[*]}]

# ----------------------------------------------------------------------------
# Test access port, 40% of the TCK period
# ----------------------------------------------------------------------------

set tap_outside [at_mean_arrival tck]
set tap_budget  [expr {0.4 * $tap_period}]

set_input_delay  {*}$tap_outside -max $tap_budget [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$tap_outside -min 0.0         [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_outside -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0.0         [get_ports tap_tdo]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The resets are asynchronous inputs. Bound each from its port to the
# registers at one pattern period of the grade, ignoring the tree, and drop
# its hold check, so that the release still reaches every synchronizer and
# test-mode clear in one cycle while no clock edge is assumed at the port.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports {pat_rst_n host_rst_n trst_n}]
# Hold does not apply to an input without a clock, see the bound above.
set_false_path -hold -from [get_ports {pat_rst_n host_rst_n trst_n}]

# The host side's pattern reset and, in SCAN_MODE, the memory reset take
# pat_rst_n into a first stage as data. The port gets an arrival so that the
# bound above covers those paths too.
set_input_delay 0.0 -clock [get_clocks pat_clk] [get_ports pat_rst_n]
