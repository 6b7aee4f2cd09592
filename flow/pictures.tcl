# ============================================================================
# pictures.tcl    Layout and congestion pictures from DEF
# ============================================================================

set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $flow_dir/place.def

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

save_image -resolution 1.5 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $flow_dir/place.png

save_image -resolution 1.5 -display_option {Nets/Signal false} $flow_dir/place_grid.png

save_image -resolution 3.8 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $flow_dir/place_small.png

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] fastroute.tcl]
global_route -allow_congestion -congestion_report_file $flow_dir/congestion_picture.rpt

save_image -resolution 1.5 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option [list "Heat Maps/Routing Congestion" true] \
  $flow_dir/congestion.png
