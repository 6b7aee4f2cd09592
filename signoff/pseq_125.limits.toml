# ============================================================================
# pseq_125.limits.toml    Purus-PSEQ sign-off limits of the 125 MHz grade
# ============================================================================

# The same block, outline, pins and function as the 100 MHz part, with the
# pattern clock at 125 MHz (8.0 ns) in function, capture and BIST. The host
# link, TCK and scan shift keep their clocks. The pin-electronics and
# edge-bus delays keep their values in ns.

kind  = "block"
kit   = "ihp-sg13g2"

# Ceiling: twice the planned 30,000 cells
cells = 60000

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

[limits]
# 2% per rail at 1.25 times the power of full-rate (125 MHz) playback.
# Static drop scales with current, so the bar at the workload's own power
# is 2% / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Scan shift runs every functional tree at 25 MHz
[[timing.clock]]
name           = "pat_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "host_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# 125 MHz pattern rate; setup uncertainty 3% of the period
[[timing.clock]]
name           = "pat_clk"
modes          = ["func", "capture", "bist"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = "host_clk"
modes          = ["func", "capture", "bist"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "capture", "bist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Pin-electronics interface, south edge
[[timing.port]]
name      = "pe_vector*"
modes     = ["func", "capture", "bist"]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name     = "pe_compare*"
modes    = ["func", "capture", "bist"]
input_ns = [0.0, 4.5]
driver   = "sg13g2_buf_2"
load_ff  = 10

# Edge-placement bus, west in and east out
[[timing.port]]
name     = "tg_edge_in*"
modes    = ["func", "capture", "bist"]
input_ns = [0.0, 5.5]
driver   = "sg13g2_buf_2"
load_ff  = 10

[[timing.port]]
name      = "tg_edge_out*"
modes     = ["func", "capture", "bist"]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# Host link, north edge, 40% of the host clock period
[[timing.port]]
name      = "host_rx_*"
modes     = ["func", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "host_tx_*"
modes     = ["func", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Test access port, north edge, 40% of the TCK period
[[timing.port]]
name      = "tap_*"
modes     = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Sustained playback, printed by the workload run as FIGURE vectors_per_1000_cycles
[[goal]]
figure = "bench_vectors_per_1000_cycles"
min    = 1000

# March C- over all 15 macros, printed by the BIST run as FIGURE bist_cycles
[[goal]]
figure = "bench_bist_cycles"
max    = 49999

# Outline at RTL freeze. Standard cells after scan replacement and the 15
# macros of the frozen netlist cover 2,620,752 um2, so 52% starting
# utilization gives a core of 5,039,900 um2 (2,840 x 1,775 um at 1.6:1).
# About 10 um of edge margin a side for the edge straps and pins gives
# 2,860 x 1,798 um.
[[goal]]
figure = "die_area_um2"
max    = 5150000
