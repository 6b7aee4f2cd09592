# ============================================================================
# pdn.tcl    Power grid of the core and the macros
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_h [expr {[[$block getCoreArea] dy] / double($dbu)}]

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -spacing 4.0 \
  -pitch 100.0 -offset 20.0 -extend_to_boundary

# Straps of 10 um on TopMetal2 stand 5 um apart, as the kit asks of lines
# over 5 um wide that run side by side. The pitch puts the first pair on the
# south edge and the last pair on the north edge of the core.
set strap_width   10.0
set strap_spacing 5.0
set pair_height   [expr {2 * $strap_width + $strap_spacing}]
set strap_rows    8
set strap_pitch   [format %.2f [expr {floor(100 * ($core_h - $pair_height) / ($strap_rows - 1)) / 100.0}]]

add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset 0.0 -extend_to_boundary

# The row via stacks are kept to four cuts across. At the full 6 um of the
# strap they closed Metal2 and Metal4 under every strap, and most of the
# trial route's overflow lay in those columns.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins run upright on Metal4 and the core grid does not
# reach them, so Metal5 straps cross each macro and rise to TopMetal1.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -spacing 4.0 -pitch 24.0 -offset 8.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
