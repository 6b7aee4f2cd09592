# ============================================================================
# global_place_hook.tcl    Scan stitching and spare cells after placement
# ============================================================================

set hook_dir [file dirname [info script]]
source [file join $hook_dir scan_stitch.tcl]
source [file join $hook_dir spare_cells.tcl]
