set build $::env(FLOW_BUILD)
set views $::env(VIEWS_BUILD)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES OF THE CORNER
# Only this corner's Liberty is loaded. With several corners in one session every view gets the slow
# clock-to-output, which would hide hold misses at the chip level.
set libraries {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  error "unknown corner $corner"
}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $libraries $corner stdcell].lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_[dict get $libraries $corner sram].lib
}
read_db $build/final/vfb.odb

# PARASITICS OF THE CORNER
# The kit's extraction rules are nominal only. The slow corner takes 12% more wire capacitance and the fast
# one 12% less, the spread of the kit's other rule sets, by a scaled capacitance unit in a copy of the SPEF.
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set nominal [open $build/final/vfb.spef]
set scaled [open $views/vfb_$corner.spef w]
while {[gets $nominal line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    puts $scaled "*C_UNIT $capacitance_scale PF"
    break
  }
  puts $scaled $line
}
if {[eof $nominal]} {
  error "no capacitance unit in $build/final/vfb.spef"
}
fcopy $nominal $scaled
close $nominal
close $scaled
read_spef $views/vfb_$corner.spef

# FUNCTIONAL CONSTRAINTS WITHOUT DRIVERS
set ::clock_tree_built 1
read_sdc $views/vfb_model.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name vfb_$corner -cell_name vfb $views/vfb_$corner.lib
report_checks -path_delay max -group_path_count 5 -format end > $views/vfb_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $views/vfb_$corner.rpt
