source [file join [file dirname [info script]] setup.tcl]

read_db $::env(BRANCH_DB)

# Both corners are timed in one session. No generated clock lies on these trees, and a session with the fast
# corner alone gave the same latencies to the picosecond.
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Routed databases take the flow's extraction scaled for each corner, placed ones the estimate of the tree stage.
if {[info exists ::env(BRANCH_SPEF)]} {
  set parasitics $::env(BRANCH_SPEF)
  foreach scene {slow fast} {
    read_spef -corner $scene [file rootname $parasitics]_$scene.spef
  }
} else {
  set parasitics "placement estimate"
  source [file join [file dirname [info script]] rc.tcl]
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# BRANCHES
set ports {clk clk_ring}
set gates {}
set parent [dict create]
set sink_root [dict create]
set buffers [dict create]
set table [open $::env(BRANCH_TABLE)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name master role root
  switch $role {
    gate { lappend gates $name; dict set parent $name $root }
    tree { dict incr buffers $root }
    sink { dict set sink_root $name $root; dict lappend sinks $root $name }
  }
}
close $table
set roots [concat $ports [lsort -dictionary $gates]]

# SINK LATENCIES
# A latency is the rising-edge arrival midway between early and late, as the port budgets take it, so the
# derates do not count as skew.
proc clock_pin {name} {
  foreach iterm [[$::block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  error "no clock pin on $name"
}

proc latency {iterm scene} {
  set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\^\) r ([-0-9.eE+]+):([-0-9.eE+]+)} $text -> early late]} {
    return {}
  }
  expr {($early + $late) / 2}
}

set untimed 0
foreach root $roots {
  set sum_x 0.0
  set sum_y 0.0
  foreach name [dict get $sinks $root] {
    set iterm [clock_pin $name]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    foreach scene {slow fast} {
      set time [latency $iterm $scene]
      if {$time eq ""} {
        incr untimed
      } else {
        dict lappend latencies [list $root $scene] $time
      }
    }
  }
  set count [llength [dict get $sinks $root]]
  dict set centroid $root [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# HOLD BUFFERS
# Each hold buffer is followed through buffers to the registers that it feeds, and counts once for every branch
# that clocks one of them.
proc is_buffer {inst} {
  expr {[string match hold* [$inst getName]] || [string match {sg13g2_buf_*} [[$inst getMaster] getName]] ||
    [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]}
}

set holds 0
set elsewhere 0
set hold_count [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr holds
  set reached [dict create]
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $sink_root [$load getName]]} {
        dict set reached [dict get $sink_root [$load getName]] 1
      } elseif {[is_buffer $load]} {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  if {![dict size $reached]} {
    incr elsewhere
  }
  foreach root [dict keys $reached] {
    dict incr hold_count $root
  }
}

# TABLE
set out [open $::env(BRANCH_OUT) w]
puts $out "Database $::env(BRANCH_DB), parasitics: $parasitics"
puts $out "Latency: rising-edge clock arrival at the sinks, midway between early and late (ns)."
puts $out "Skew: mean latency of the branch less the mean of its clock's ungated sinks (ns)."
puts $out "Hold buffers: cells named hold*, counted at the branch whose registers or SRAM pins they feed."
puts $out "Offset: gate centre to the centroid of its sinks' clock pins (um)."
puts $out ""
puts $out [format "%-52s %5s %5s %7s %7s %7s %7s %7s %7s %7s %7s %5s %7s" root sinks tree "slow" "" "" "fast" "" "" \
  "skew" "skew" hold offset]
puts $out [format "%-52s %5s %5s %7s %7s %7s %7s %7s %7s %7s %7s %5s %7s" "" "" buffer min mean max min mean max \
  slow fast buffer ""]
foreach root $roots {
  set clock [expr {[dict exists $parent $root] ? [dict get $parent $root] : $root}]
  set row [list [string map {\\ {}} $root] [llength [dict get $sinks $root]] \
    [expr {[dict exists $buffers $root] ? [dict get $buffers $root] : 0}]]
  foreach scene {slow fast} {
    set times [dict get $latencies [list $root $scene]]
    lappend row [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]
  }
  foreach scene {slow fast} {
    lappend row [expr {[mean [dict get $latencies [list $root $scene]]] - [mean [dict get $latencies [list $clock $scene]]]}]
  }
  lappend row [expr {[dict exists $hold_count $root] ? [dict get $hold_count $root] : 0}]
  if {$clock ne $root} {
    set box [[$block findInst $root] getBBox]
    lassign [dict get $centroid $root] x y
    lappend row [format %.0f [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + \
      abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]]
  } else {
    lappend row -
  }
  puts $out [format "%-52s %5d %5d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %5d %7s" {*}$row]
}
puts $out ""
puts $out "$holds hold buffers, [expr {$holds - $elsewhere}] of them before a branch's sink; $untimed sink arrivals\
  without a rising-edge time."
close $out
