source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $build/final/vfb.odb
source [file join [file dirname [info script]] .. flow corners.tcl]
read_corner_parasitics $build/final/vfb.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# PATHS OF THE FLAG
set flag [get_cells {u_reducer.det_saturated$_DFF_P_}]
set report [open $build/final/flag_paths.txt w]
foreach {delay scene} {max slow min fast max fast min slow} {
  foreach {way objects} [list to [get_pins -of_objects $flag -filter "name == D"] from $flag] {
    set path [lindex [find_timing_paths -$way $objects -path_delay $delay -scenes $scene -sort_by_slack] 0]
    puts $report [format "%-5s %-4s %-5s %8.3f  %s -> %s" $way $delay $scene [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $report [format "clock arrival %.3f ns at the flag, %.3f ns at det_max\[0\] (slow)" \
  [get_property [get_pins -of_objects $flag -filter "name == CLK"] arrival_max_rise] \
  [get_property [get_pins {u_reducer.det_max\[0\]$_DFF_P_/CLK}] arrival_max_rise]]
close $report
report_checks -to [get_pins -of_objects $flag -filter "name == D"] -path_delay max -scenes slow -digits 3 \
  -fields {slew cap fanout} > $build/final/flag_setup.rpt
report_checks -from $flag -path_delay max -scenes slow -digits 3 -fields {slew cap fanout} >> $build/final/flag_setup.rpt
report_checks -to [get_pins -of_objects $flag -filter "name == D"] -path_delay min -scenes fast -digits 3 \
  -fields {slew cap fanout} > $build/final/flag_hold.rpt
report_checks -from $flag -path_delay min -scenes fast -digits 3 -fields {slew cap fanout} >> $build/final/flag_hold.rpt
