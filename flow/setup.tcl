# LIBRARIES AND SETTINGS
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set_thread_count $::env(FLOW_THREADS)
source $::env(LAYOUT_HOOKS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}

# Cells that only the layout may add, and cells that the flow never uses.
set flow_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

# CUT RESISTANCES
# The technology LEF gives 20 ohm a via, where the platform's estimate values give 2. Sign-off extracts with the
# LEF's values, and so do the flow's estimates and extractions.
proc lef_cut_resistances {} {
  set file [open $::platform/lef/sg13g2_tech.lef]
  set found {}
  set layer ""
  set cut 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER (\w+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\M} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.eE+-]+) ;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp {^\s*END (\w+)} $line -> ended] && $ended eq $layer} {
      set cut 0
    }
  }
  close $file
  return $found
}

proc use_lef_cut_resistances {} {
  dict for {layer ohms} [lef_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Sign-off scales its nominal extraction by corner: capacitance 1.12 times at the slow corner (maximum RC) and
# 0.88 times at the fast one (minimum RC). Before the corners are loaded, only the slow corner is timed.
set corner_cap_scale {slow 1.12 fast 0.88}
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc save_stage {stage} {
  file mkdir $::build/$stage
  write_db $::build/$stage/vfb.odb
  write_def $::build/$stage/vfb.def
}
