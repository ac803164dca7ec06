source [file join [file dirname [info script]] load_corner.tcl]

# The SRAM clock pins are held to the specification's limit for them.
set sram_limit 0.2

# CLOCK TREE
# The tree is walked from each clock's source through every cell whose output still carries the clock.
proc tree_pins {clock} {
  set found {}
  set seen {}
  set drivers [get_property $clock sources]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    foreach net [get_nets -of_objects $driver] {
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name] || ![llength [get_property $load clocks]]} continue
        dict set seen $name 1
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_memory]} {
          lappend found [list sram $load]
        } elseif {[get_property $load is_register_clock]} {
          lappend found [list register $load]
        } else {
          lappend found [list tree $load]
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[llength [get_property $output clocks]] && ![dict exists $seen [get_full_name $output]]} {
              dict set seen [get_full_name $output] 1
              lappend found [list tree $output]
              lappend drivers $output
            }
          }
        }
      }
    }
  }
  return $found
}

# SLEWS
file mkdir $::env(CHECK_OUT)
set report [open $::env(CHECK_OUT)/clock_slew_${mode}_$corner.rpt w]
set failures 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set limit [expr {[dict exists $clock_path_limits $clock_name] ? [dict get $clock_path_limits $clock_name] : ""}]
  set worst {tree {0 -} register {0 -} sram {0 -}}
  set counts {tree 0 register 0 sram 0}
  set over 0
  set sram_lines {}
  foreach entry [tree_pins $clock] {
    lassign $entry kind pin
    set slew [get_property $pin slew_max]
    dict incr counts $kind
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [get_full_name $pin]]
    }
    if {$limit ne "" && $slew > $limit} {
      report_line $report [format "  over %.3f ns: %s %.3f ns" $limit [get_full_name $pin] $slew]
      incr over
    }
    if {$kind eq "sram"} {
      set verdict [expr {$slew > $sram_limit ? "FAIL" : "pass"}]
      lappend sram_lines [format "  %s SRAM clock %s %.3f ns (at most %.3f)" $verdict [get_full_name $pin] $slew \
        $sram_limit]
      if {$slew > $sram_limit} {
        incr failures
      }
    }
  }
  foreach line [lsort $sram_lines] {
    report_line $report $line
  }
  set failures [expr {$failures + $over}]
  foreach kind {tree register sram} {
    lassign [dict get $worst $kind] slew pin
    report_line $report [format "%s %s %s %s: %d %s pins, worst %.3f ns at %s" $mode $corner $clock_name $kind \
      [dict get $counts $kind] $kind $slew $pin]
    puts $report [format "figure %s %.3f %s %s %s %s" $kind $slew $pin $mode $corner $clock_name]
  }
  if {$limit eq ""} {
    report_line $report "$mode $corner $clock_name: the SDC sets no -clock_path slew limit"
    puts $report "figure limit none $clock_name"
  } else {
    puts $report "figure limit $limit $clock_name $over"
    report_line $report [format "%s %s %s: %d pins over the SDC's clock path limit of %.3f ns" $mode $corner \
      $clock_name $over $limit]
  }
  if {[dict get $counts register] == 0} {
    report_line $report "$mode $corner $clock_name: no register clock pin found"
    incr failures
  }
}
report_line $report "$mode $corner: $failures failed"
close $report
if {$failures} {
  exit 1
}
