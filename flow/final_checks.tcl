# ============================================================================
# final_checks.tcl    Antenna and slack stops after the last routing
# ============================================================================

# Nets routed again after the repairs are held once more to the antenna rule
# and to slack on this step's own extraction.
if {[check_antennas]} {
  error "eco: antenna violations remain after the last routing"
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_final.spef
read_spef $::env(RESULTS_DIR)/6_eco_final.spef
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: final setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
  error "eco: negative slack after the last routing"
}
