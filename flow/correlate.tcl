source [file join [file dirname [info script]] setup.tcl]

set mode $::env(FLOW_MODE)
set source $::env(CORRELATE_PARASITICS)
set out $::env(CORRELATE_OUT)
read_db $::env(CORRELATE_DB)
source [file join [file dirname [info script]] corners.tcl]
file mkdir $out

# PARASITICS
# final: the final stage's parasitics; layout: the layout tool's own extraction; signoff: the sign-off run's
# files. Each is read with the sign-off's capacitance scale at each corner.
switch $source {
  final {
    read_corner_parasitics $build/final/vfb.spef
  }
  layout {
    extract_corner_parasitics $out/nominal.spef
  }
  signoff {
    foreach {scene name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
      read_spef -corner $scene $::env(CORRELATE_SIGNOFF)/parasitics/$name.spef
    }
  }
  default {
    error "unknown parasitics $source"
  }
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival, so the constraints are read once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# FIGURES
proc worst_ends {delay scene count} {
  set rows {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count $count \
    -endpoint_path_count 1] {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]
}

# The worst 300 ends of each kind, so that sign-off's worst ends can be looked up here.
set listing [open $out/ends_$mode.tsv w]
foreach {check delay scene} {setup max slow hold min fast hold min slow setup max fast} {
  foreach row [worst_ends $delay $scene 300] {
    puts $listing [join [list $check $scene {*}$row] \t]
  }
}
close $listing
report_check_types -max_slew -max_capacitance -max_count 5 -scenes slow -digits 4 > $out/electrical_$mode.rpt
