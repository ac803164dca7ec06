# SLOW AND FAST CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at both, as sign-off times them.
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
define_scene slow -liberty [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [lmap sram $srams { string cat $sram_dir/lib/${sram}_slow_1p08V_125C.lib }]]
define_scene fast -liberty [concat $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap sram $srams { string cat $sram_dir/lib/${sram}_fast_1p32V_m55C.lib }]]

# PARASITICS AS SIGN-OFF EXTRACTS THEM
# One nominal extraction with the kit's rules and the LEF's cut resistances, read at each corner with its
# capacitance scale.
proc read_corner_parasitics {nominal} {
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach {scene scale} $::corner_cap_scale {
    set scaled [file rootname $nominal]_$scene.spef
    set out [open $scaled w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
    read_spef -corner $scene $scaled
  }
}

proc extract_corner_parasitics {nominal} {
  use_lef_cut_resistances
  extract_parasitics -ext_model_file $::kit_rules
  write_spef $nominal
  read_corner_parasitics $nominal
}

# HOLD MARGIN AT THE SRAM INPUTS
# The SRAM inputs ask for much hold at their slow tables, and routing took their data inputs up to 50 ps closer
# to a miss than the clock tree stage's estimate, so hold repair keeps more in hand there than elsewhere. A
# larger hold uncertainty on the SRAM clock pins (over the constraints' 0.05 ns) does that for the repair alone.
proc sram_hold_pad {extra} {
  set pins [get_pins -hierarchical */A_CLK]
  if {$extra > 0} {
    set_clock_uncertainty -hold [expr {0.05 + $extra}] $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}

# STAGE SUMMARY
proc router_markers {report} {
  hook_router_markers $report
  set file [open $report]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}

proc worst_path {delay scene} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  format "%8.3f  %s" {*}[lindex [lsort -real -index 0 $ends] 0]
}

# Read data arrives late in the cycle, so a capture register clocked before its SRAM loses setup time.
proc report_sram_clocks {file_name} {
  set listing [open $file_name w]
  puts $listing [format "%-40s %9s %9s %16s" SRAM "slew ns" "clock ns" "capture - SRAM"]
  foreach pin [get_pins -hierarchical */A_CLK] {
    set macro [get_cells -of_objects $pin]
    set earliest 1e9
    foreach dout [get_pins -of_objects $macro -filter "direction == output"] {
      foreach load [get_pins -of_objects [get_nets -of_objects $dout] -filter "direction == input"] {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $load] -filter "is_register_clock"]
        if {[llength $clock_pin]} {
          set earliest [expr {min($earliest, [get_property $clock_pin arrival_max_rise])}]
        }
      }
    }
    puts $listing [format "%-40s %9.3f %9.3f %16.3f" [get_full_name $macro] [get_property $pin slew_max] \
      [get_property $pin arrival_max_rise] [expr {$earliest - [get_property $pin arrival_max_rise]}]]
  }
  close $listing
}

proc report_stage {stage {suffix ""}} {
  set summary [open $::build/$stage/timing$suffix.txt w]
  foreach scene {slow fast} {
    puts $summary [format "%-6s %-10s %s" $stage "setup $scene" [worst_path max $scene]]
    puts $summary [format "%-6s %-10s %s" $stage "hold $scene" [worst_path min $scene]]
  }
  puts $summary [format "%-6s %-10s %8.3f" $stage "setup TNS" [total_negative_slack -max]]
  puts $summary [format "%-6s %-10s %8.3f" $stage "hold TNS" [total_negative_slack -min]]
  puts $summary [format "%-6s %-10s %8.0f um2" $stage "cell area" [expr {[rsz::design_area] * 1e12}]]
  close $summary
  report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -scenes slow \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::build/$stage/setup$suffix.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -scenes fast \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::build/$stage/hold$suffix.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/$stage/electrical$suffix.rpt
}
