source [file join [file dirname [info script]] load_corner.tcl]

# PORT REGISTERS
# A register is on a port path when a timed path runs from an input port to it, or from it to an output port.
proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  lindex [get_pins -of_objects $cell -filter "is_register_clock"] 0
}

set registers {}
set inputs [lmap port [all_inputs] { expr {[llength [get_property $port clocks]] ? [continue] : $port} }]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} continue
  set clock_pin [clock_pin_of $endpoint]
  if {$clock_pin ne ""} {
    dict set registers [get_full_name $clock_pin] $clock_pin
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100 \
    -unique_paths_to_endpoint] {
  set startpoint [get_property $path startpoint]
  if {[get_property $startpoint is_port]} continue
  set clock_pin [clock_pin_of $startpoint]
  if {$clock_pin ne ""} {
    dict set registers [get_full_name $clock_pin] $clock_pin
  }
}

# SKEW AGAINST THE MEAN ARRIVAL
# The bound with macros is 3% of the period or 500 ps, whichever is larger.
file mkdir $::env(CHECK_OUT)
set report [open $::env(CHECK_OUT)/port_clocks_${mode}_$corner.rpt w]
set failures 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals {}
  dict for {name pin} $registers {
    if {[lsearch -exact [lmap found [get_property $pin clocks] { get_name $found }] $clock_name] >= 0} {
      dict set arrivals $name [get_property $pin arrival_max_rise]
    }
  }
  set count [dict size $arrivals]
  if {$count == 0} {
    report_line $report "$mode $corner $clock_name: no port register found"
    incr failures
    continue
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set bound [expr {max(0.03 * [get_property $clock period], 0.5)}]
  set worst_name ""
  set worst 0.0
  set over 0
  dict for {name arrival} $arrivals {
    set skew [expr {abs($arrival - $mean)}]
    if {$skew > $worst} {
      set worst $skew
      set worst_name $name
    }
    if {$skew > $bound} {
      report_line $report [format "  over: %s at %.3f ns, %.3f ns from the mean" $name $arrival $skew]
      incr over
    }
  }
  report_line $report [format "%s %s %s: %d port registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns\
    (at most %.3f) at %s, %d over" $mode $corner $clock_name $count [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] $mean $worst $bound $worst_name $over]
  puts $report [format "figure skew %.3f %.3f %s %s %s %d %.3f %s" $worst $bound $clock_name $mode $corner $count \
    $mean $worst_name]
  incr failures $over
}
report_line $report "$mode $corner: $failures failed"
close $report
if {$failures} {
  exit 1
}
