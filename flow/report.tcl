source [file join [file dirname [info script]] setup.tcl]

set mode $::env(FLOW_MODE)
read_db $build/place/vfb.odb
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement
file mkdir $build/report

# PLACED TIMING
# Slow corner only, with ideal clocks and the derates and uncertainty of the mode's constraints.
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/report/setup_$mode.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 3 > $build/report/hold_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/report/electrical_$mode.rpt

# WORST PATHS BY START AND END
set listing [open $build/report/paths_$mode.rpt w]
foreach delay {max min} {
  puts $listing "[expr {$delay eq "max" ? "setup" : "hold"}], worst 40 endpoints"
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 40 -endpoint_path_count 1] {
    puts $listing [format "%8.3f  %-60s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $listing ""
}
close $listing

# SUMMARY
proc group_slack {delay group} {
  set paths [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
  expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}
}
set summary [open $build/report/timing_$mode.txt w]
foreach group {clk clk_ring asynchronous {path delay}} {
  puts $summary [format "%-8s %-28s %8s" $mode "setup WNS [string map {{ } _} $group]" [group_slack max $group]]
}
puts $summary [format "%-8s %-28s %8.3f" $mode "setup WNS" [worst_slack -max]]
puts $summary [format "%-8s %-28s %8.3f" $mode "setup TNS" [total_negative_slack -max]]
puts $summary [format "%-8s %-28s %8.3f" $mode "hold WNS" [worst_slack -min]]
puts $summary [format "%-8s %-28s %8.3f" $mode "hold TNS" [total_negative_slack -min]]
close $summary
