# ============================================================================
# post_cts.tcl    Constraints on the built tree, then repair
# ============================================================================

# The port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PSEQ_SDC)

repair_timing_helper
detailed_placement
