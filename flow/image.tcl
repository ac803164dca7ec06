# PICTURE
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $::env(IMAGE_DEF)
# The supply grid and the rows would hide the cells at this size.
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)

