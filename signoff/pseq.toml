# ============================================================================
# pseq.toml    Sign-off configuration of the pattern sequencer
# ============================================================================

include = "signoff/pseq.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/pseq.v"
def   = "build/flow/results/ihp-sg13g2/pseq/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/pseq/base/6_final.gds"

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
