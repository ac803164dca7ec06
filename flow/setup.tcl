# LIBRARIES AND SETTINGS
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set_thread_count $::env(FLOW_THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}

# Cells that only the layout may add, and cells that the flow never uses.
set flow_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

proc save_stage {stage} {
  file mkdir $::build/$stage
  write_db $::build/$stage/vfb.odb
  write_def $::build/$stage/vfb.def
}
