set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count 8

# LIBRARIES
# The slow cell library comes first, since it sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}

# Scan flops are swapped in after the floorplan, and clock gates come only from the RTL.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and polarity, so that the sign-off structure checks and the equivalence check can pair
# them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
read_rtl -top vfb {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# An always-enabled gate would otherwise be removed.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# BUILD
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/vfb.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
report_memories > $out_dir/memories.rpt

# CELL COUNTS
set counts [dict create all 0 standard 0 logic 0 registers 0 macros 0 standard_area 0.0 macro_area 0.0]
set usage [open $out_dir/cells.rpt]
foreach line [split [read $usage] "\n"] {
  if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+((sg13g2|RM_IHPSG13)_\S+)$} $line -> count area cell]} continue
  dict incr counts all $count
  if {[string match RM_IHPSG13_* $cell]} {
    dict incr counts macros $count
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  dict incr counts standard $count
  dict set counts standard_area [expr {[dict get $counts standard_area] + $area}]
  if {[regexp {^sg13g2_(s?dfr|dl)} $cell]} {
    dict incr counts registers $count
  }
  if {![regexp {^sg13g2_(buf|inv|tie)} $cell]} {
    dict incr counts logic $count
  }
}
close $usage
set summary [open $out_dir/summary.rpt w]
dict for {key value} $counts {
  puts $summary [format "%-14s %s" $key $value]
}
close $summary
