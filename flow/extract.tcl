# FINAL PARASITICS
# The layout tool's extraction reads a median 3% more capacitance than OpenROAD's with the same rules and cut
# resistances, which put the worst setup 80 to 90 ps below the sign-off's on the same layout, so the final
# parasitics come from OpenROAD, as the sign-off's do. The LEF's cut resistances hold here.
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $build/final/vfb.def
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/final/vfb.spef
