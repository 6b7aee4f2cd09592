# ============================================================================
# trial_groute.tcl    Trial global route of the placed macro plan
# ============================================================================

read_db $::env(DATABASE)

source [file join [file dirname [info script]] fastroute.tcl]

# The report is written only where edges overflow, so an old one must not
# stand for this run.
file delete -force $::env(GROUTE_DIR)/congestion.rpt

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(GROUTE_DIR)/congestion.rpt

write_guides $::env(GROUTE_DIR)/route.guide
write_db $::env(GROUTE_DIR)/groute.odb
