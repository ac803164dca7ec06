source [file join [file dirname [info script]] setup.tcl]

set stage $::env(CLASS_STAGE)
read_db $build/$stage/vfb.odb
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement
file mkdir $build/report

# ENDPOINT CLASSES
# Every endpoint with less than 40% of the period to spare, by the class of its worst path, counted where it
# fails and where it keeps less than 5% of the period. A path from an SRAM's output or into
# an SRAM's input takes that class first, then a path from or to a port, then the unit of its endpoint.
set period $::env(CLK_PERIOD)
set margin [expr {0.05 * $period}]
set units {
  {g_hyp\[\d\]\.u_lane\.} "lane multiply stages"
  {^u_reducer\.} "reducer compare tree"
  {g_hyp\[\d\]\.u_bank\.} "bank queues"
  {^u_geometry\.} "geometry"
  {^u_loader\.} "loader"
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  if {!$start_port && [string match RM_* [get_property [get_property $start instance] ref_name]]} {
    return "SRAM read"
  }
  if {!$end_port && [string match RM_* [get_property [get_property $end instance] ref_name]]} {
    return "SRAM input"
  }
  if {$start_port || $end_port} {
    return "ports"
  }
  set name [get_full_name $end]
  foreach {pattern class} $::units {
    if {[regexp $pattern $name]} { return $class }
  }
  if {![regexp {^([^./]+)\.} $name -> unit]} { set unit "top level" }
  return "other ($unit)"
}

set found {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {0.4 * $period}]] {
  set slack [get_property $path slack]
  set class [path_class $path]
  if {![dict exists $found $class]} {
    dict set found $class [list 0 0 $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  lassign [dict get $found $class] failing close worst start end
  if {$slack < 0} { incr failing }
  if {$slack < $margin} { incr close }
  dict set found $class [list $failing $close $worst $start $end]
}

set listing [open $build/report/classes_$stage.txt w]
puts $listing [format "setup at the slow corner, ideal clocks, period %.1f ns, endpoints with less than %.2f ns to spare" \
  $period [expr {0.4 * $period}]]
puts $listing [format "%-24s %8s %8s %9s  %s" class failing "< 5%" "worst ns" "worst path"]
foreach class [lsort [dict keys $found]] {
  lassign [dict get $found $class] failing close worst start end
  puts $listing [format "%-24s %8d %8d %9.3f  %s -> %s" $class $failing $close $worst $start $end]
}
puts $listing [format "%-24s %8s %8s %9.3f" "all" "" "" [worst_slack -max]]

# SRAM INPUTS
# Each input pin of an SRAM is traced back through buffers and inverters to the cell that drives it.
puts $listing ""
puts $listing "SRAM inputs not driven straight from a register (through buffers and inverters only)"
proc source_cell {iterm} {
  set seen 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list none ""] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return [list port [$net getName]] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master] || [incr seen] > 20} {
      return [list $master [$inst getName]]
    }
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} { set iterm $candidate }
    }
  }
}

set total 0
set straight 0
set constant 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match A_CLK $pin] || [string match B_* $pin]} continue
    lassign [source_cell $iterm] master driver
    incr total
    if {[regexp {^sg13g2_s?dfr} $master]} {
      incr straight
    } elseif {[regexp {^sg13g2_tie} $master]} {
      incr constant
    } else {
      puts $listing [format "  %-44s %-12s from %s (%s)" [$inst getName] $pin $driver $master]
    }
  }
}
puts $listing "[expr {$total - $straight - $constant}] of $total connected A-port inputs ($straight from a register, $constant tied)"
close $listing
