# ============================================================================
# pseq.toml    Sign-off configuration of the pattern sequencer
# ============================================================================

include = "signoff/pseq.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/rtl/synth/pseq.v"
def   = "build/flow/rtl/final.def"
gds   = "build/flow/rtl/final.gds"

# ----------------------------------------------------------------------------
# Targets of release 1.2
# ----------------------------------------------------------------------------

# Playback power over the workload's window, 71.66 mW in release 1.1
[[goal]]
figure = "power_mw"
max    = 65.0

# Removing the SRAM hold fails the bench run that loads memory during shift.
[[fault]]
name    = "sram_hold_removed"
build   = "sh tests/faults/remove_sram_hold.sh"
fails   = "bench:run/test=scan_hold"

# An underrun flag that is never set fails the streaming run above the link
# rate.
[[fault]]
name    = "underrun_never_set"
build   = "sh tests/faults/underrun_never_set.sh"
fails   = "bench:run/test=stream"

# A START or ROUND_TRIP write acted on during the drain, a drain counter
# whose bit 4 reads inverted and host ports that close one edge late each
# fail the run of the drain and port reset tests. A write moved by the reset
# shows at zero delay only to the SRAM probes, which this bench may not
# bind, so make macro_probe_fault holds that fault.
[[fault]]
name    = "drain_not_held"
build   = "sh tests/faults/drain_not_held.sh"
fails   = "bench:run/test=drain,port_reset"

[[fault]]
name    = "drain_count_bit4_inverted"
build   = "patch -s -p1 -i tests/faults/drain_count_bit4_inverted.patch"
fails   = "bench:run/test=drain,port_reset"

[[fault]]
name    = "ports_close_late"
build   = "patch -s -p1 -i tests/faults/ports_close_late.patch"
fails   = "bench:run/test=drain,port_reset"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pseq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pseq_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/pseq_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/pseq_bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Ports the specification leaves to the block
# ----------------------------------------------------------------------------

# Scan ports: 40% of the mode's pattern-clock period each way, as the port
# constraints set them (4 ns at 10 ns, 16 ns in shift at 40 ns)
[[timing.port]]
name       = "scan_in*"
input_pct  = [0.0, 40.0]
driver     = "sg13g2_buf_2"
load_ff    = 10

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_2"
load_ff    = 10

[[timing.port]]
name       = "scan_en"
input_pct  = [0.0, 40.0]
driver     = "sg13g2_buf_2"
load_ff    = 10

# Clocks and resets come from the same pad buffers as the data ports
[[timing.port]]
name   = "pat_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "host_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "tck"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "*_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "trst_n"
driver = "sg13g2_buf_2"

# Functional ports during shift keep their functional budgets
[[timing.port]]
name      = "pe_vector*"
modes     = ["shift"]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name     = "pe_compare*"
modes    = ["shift"]
input_ns = [0.0, 4.5]
driver   = "sg13g2_buf_2"
load_ff  = 10

[[timing.port]]
name     = "tg_edge_in*"
modes    = ["shift"]
input_ns = [0.0, 5.5]
driver   = "sg13g2_buf_2"
load_ff  = 10

[[timing.port]]
name      = "tg_edge_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name       = "host_rx_*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_2"
load_ff    = 20

[[timing.port]]
name       = "host_tx_*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_2"
load_ff    = 20

# ----------------------------------------------------------------------------
# Scan and lockup latches
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a chain segment where the chain changes clock domain"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Five TopMetal2 taps a rail on the outer line of the north and south edges,
# placed by the power grid script
[power]
sources.VDD = [["TopMetal2",  293.090,   11.34], ["TopMetal2", 1425.120,   11.34], ["TopMetal2", 2557.150,   11.34],
               ["TopMetal2",  859.105, 1770.32], ["TopMetal2", 1991.135, 1770.32]]
sources.VSS = [["TopMetal2",  859.105,   11.34], ["TopMetal2", 1991.135,   11.34],
               ["TopMetal2",  293.090, 1770.32], ["TopMetal2", 1425.120, 1770.32], ["TopMetal2", 2557.150, 1770.32]]

# Full-rate playback alone, from the first aligned vector to the last change
# of pe_vector. The loads ahead of it draw far less.
workload = "test=workload"
from_ns  = "playback_start_ns"
to_ns    = "playback_end_ns"

# The power check weighs each SRAM access by the product of the enables'
# separate duties. MEN is high exactly when WEN or REN is, so the product
# finds a quarter or less of the accesses. Each type gets the largest
# shortfall of its instances against the counted accesses (make
# macro_accesses macro_power, runs/power-window.rst).
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 1.724
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist  = 0.315
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist  = 1.315

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core for well over an hour on this die, so
# they are left out as a release leaves them out at this size. Three of their
# six parts were run on the first routed layouts and found nothing.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The chains take the host_clk flops first, so at least one chain ends on a
# host-link flop, whose scan output the ports time against pat_clk. The
# outputs are read only in shift, where both trees run from the tester's one
# clock.
[[crossing]]
scheme = "other"
from   = ["u_host_link.*"]
to     = ["scan_out"]
reason = "scan outputs are read only in shift mode, where pat_clk and host_clk come from one tester clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_link.rx_write_gray", "u_host_link.rx_read_gray", "u_host_link.tx_write_gray", "u_host_link.tx_read_gray"]
stages = 4
reason = "Gray pointers of the link FIFOs, four stages so that a pointer cleared by a reset never arrives ahead of the flush"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_link.flush_request", "u_host_link.flush_ack"]
reason = "flush request and acknowledge of the link, two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_req", "u_mbist.bist_done"]
reason = "BIST request level into pat_clk and done back into tck"

[[crossing]]
scheme = "qualified"
from   = ["u_host_link.rx_storage", "u_host_link.g_tx_entry*.tx_word"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.bist_pass", "u_mbist.bist_fail"]
reason = "BIST result bits, sampled in tck once the synchronized done is seen"

[[crossing]]
scheme = "reset"
from   = ["pat_rst_n", "host_rst_n"]
modes  = ["func", "bist"]
reason = "port resets, released through pseq_reset_sync in each domain that uses them"

[[crossing]]
scheme = "other"
from   = ["pat_rst_n", "host_rst_n"]
modes  = ["capture"]
reason = "SCAN_MODE passes the port resets straight to every flop, and the tester holds them inactive through capture"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the TAP flops are reset directly by trst_n, and TMS is held high while it rises, so the controller stays in Test-Logic-Reset across the release"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The tester loads the chain definition traced on the final routed database.
[[rebuilt]]
committed = "views/pseq_chains.stil"
built     = "build/flow/rtl/final_chains.stil"

# Metal-only changes read the spare instances from the list of the final
# routed database.
[[rebuilt]]
committed = "views/pseq_spares.csv"
built     = "build/flow/rtl/spare_cells.csv"
