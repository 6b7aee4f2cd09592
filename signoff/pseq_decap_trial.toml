# ============================================================================
# pseq_decap_trial.toml    DRC of a decap arrangement on the routed layout
# ============================================================================

include = "signoff/pseq.limits.toml"
design  = "design.json"

# make decap_trial writes each arrangement's DEF and GDS in its own folder
# and runs only the drc group of this configuration on them.
[vars]
trial = "build/decap_trial/post_route"

[files]
synth = "build/flow/rtl/synth/pseq.v"
def   = "$trial/final.def"
gds   = "$trial/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The main rules hold M1.b, so the kit's extra rules are left out, as in a
# release of this size.
[decks]
extra_rules = false
