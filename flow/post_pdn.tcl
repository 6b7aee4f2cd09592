# ============================================================================
# post_pdn.tcl    Grid repairs and supply taps after the grid
# ============================================================================

set flow_scripts [file dirname [info script]]

source [file join $flow_scripts pdn_edges.tcl]
source [file join $flow_scripts pdn_taps.tcl]
