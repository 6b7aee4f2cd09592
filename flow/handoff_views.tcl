# ============================================================================
# handoff_views.tcl    Parasitics and timing view of one corner
# ============================================================================

# Libraries of this corner only
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The 125 MHz views are written without RC_RULES and read the corner's
# hand-off SPEF, so that both speed grades share one extraction.
if {[info exists ::env(RC_RULES)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RC_RULES)

  # The platform's rules are nominal. The slow and fast corners take the
  # spread of the kit's maximum and minimum rule sets on every capacitance,
  # written as the SPEF capacitance unit so that each value stays as extracted.
  set raw_spef $::env(SPEF).raw
  write_spef $raw_spef

  set input  [open $raw_spef r]
  set output [open $::env(SPEF) w]
  set header_done 0
  while {[gets $input line] >= 0} {
    if {!$header_done && $line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $::env(CAPACITANCE_SCALE) PF"
      set header_done 1
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $raw_spef

  if {!$header_done} {
    error "handoff_views: no capacitance unit in the written SPEF"
  }
}

read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(SDC)

report_clock_properties
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name pseq $::env(LIBRARY)
