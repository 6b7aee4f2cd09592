# ============================================================================
# pseq_125_bist.toml    Power and IR drop in BIST at the 125 MHz grade
# ============================================================================

# Run only as --only power,ir. The layout, the bist mode and the supply
# taps are those of signoff/pseq_125.toml, with the pattern clock at 8.0 ns.
include = "signoff/pseq_125.limits.toml"
design  = "design_125.json"

[files]
synth = "build/flow/rtl/synth/pseq.v"
def   = "build/flow/rtl/final.def"
gds   = "build/flow/rtl/final.gds"

[[mode]]
name = "bist"
sdc  = ["constraints/pseq_bist.sdc"]
vars = { PATTERN_PERIOD_NS = "8.0" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# March C- on all 15 macros, from the MBIST request to the last poll that
# still reads busy. The taps must stay equal to those of signoff/pseq_125.toml.
[power]
mode     = "bist"
workload = "test=bist"
from_ns  = "bist_start_ns"
to_ns    = "bist_end_ns"

# The BIST clock pins weigh each access by the enables' separate duties as
# the functional ones do. Each type gets the largest shortfall of its
# instances against the counted March accesses (make macro_accesses
# macro_power GRADE=125, runs/power-window.rst).
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 2.650
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist  = 0.700
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist  = 1.820

sources.VDD = [["TopMetal2",  293.090,   11.34], ["TopMetal2", 1425.120,   11.34], ["TopMetal2", 2557.150,   11.34],
               ["TopMetal2",  859.105, 1770.32], ["TopMetal2", 1991.135, 1770.32]]
sources.VSS = [["TopMetal2",  859.105,   11.34], ["TopMetal2", 1991.135,   11.34],
               ["TopMetal2",  293.090, 1770.32], ["TopMetal2", 1425.120, 1770.32], ["TopMetal2", 2557.150, 1770.32]]
