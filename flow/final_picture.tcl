# ============================================================================
# final_picture.tcl    Picture of the routed layout
# ============================================================================

set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $flow_dir/final.def

save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $flow_dir/final.png

# README size
save_image -resolution 4.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $flow_dir/final_small.png
