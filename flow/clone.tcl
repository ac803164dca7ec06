source [file join [file dirname [info script]] setup.tcl]

read_db $build/global/vfb.odb
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/clone
estimate_parasitics -placement

# THRESHOLDS
# A register is cloned when its output reaches more loads than the library's fanout limit of 8, or spreads them
# over more than 500 um, and the worst path through it lies within 0.5 ns of the design's worst slack. Its own
# input must keep 1 ns, since every copy adds load and wire to the net at D. A run without copies, for comparison,
# sets CLONE_SLACK_WINDOW below zero.
set fanout_limit 8
set span_limit 500
set slack_window [expr {[info exists ::env(CLONE_SLACK_WINDOW)] ? $::env(CLONE_SLACK_WINDOW) : 0.5}]
set input_slack_floor 1.0
set group_span 400
set most_groups 4

# LOADS BEHIND A REGISTER
proc is_buffer {inst} {
  string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc output_tree {net} {
  set sinks {}
  set buffers {}
  set ports 0
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    incr ports [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $sinks $buffers $ports
}

proc position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc span {iterms} {
  if {![llength $iterms]} {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [position $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

# Only registers with a reset are copied. A copy of one without would power up apart from its register, so the
# two would differ until their first load, which the RTL does not allow for.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [lsearch -inline -all -not [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}
    }] ""]
    if {[llength $driver] != 1} {
      return [llength [$net getBTerms]]
    }
    set driver [lindex $driver 0]
    if {[string match *tie* [[$driver getMaster] getName]]} {
      return 0
    }
    if {![string match {sg13g2_[bi][un][fv]_*} [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc pin_slack {inst pin} {
  get_property [get_pins "[string map {\\ {}} [$inst getName]]/$pin"] slack_max
}

# CANDIDATES
set worst [worst_slack -max]
set loaded {}
set chosen {}
foreach inst [$block getInsts] {
  if {![string match {sg13g2_sdfrbp*} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  lassign [output_tree $net] sinks buffers ports
  set functional [lmap iterm $sinks { expr {[[$iterm getMTerm] getName] eq "SCD" ? [continue] : $iterm} }]
  set fanout [llength $functional]
  set reach [span $functional]
  if {$fanout <= $fanout_limit && $reach <= $span_limit} continue
  set row [list $inst $fanout [llength $buffers] $reach [pin_slack $inst Q] [pin_slack $inst D] $ports [has_reset $inst]]
  lappend loaded $row
  if {$ports || ![lindex $row 7] || [lindex $row 4] > $worst + $slack_window || [lindex $row 5] < $input_slack_floor} {
    continue
  }
  lappend chosen $row
}
set loaded [lsort -integer -decreasing -index 1 $loaded]
set chosen [lsort -real -index 4 $chosen]

# LOAD GROUPS
# Loads are grouped by k-means on their positions, started from loads spread evenly along x, so that the result
# repeats exactly.
proc group_loads {iterms count} {
  set points [lsort -integer -index 1 [lmap iterm $iterms { list $iterm {*}[position $iterm] }]]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lrange [lindex $points [expr {int(($k + 0.5) * [llength $points] / $count)}]] 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set nearest Inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $k
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres [lmap group $groups centre $centres {
      if {![llength $group]} { set centre } else {
        list [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}] \
          [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
      }
    }]
  }
  set result {}
  foreach group $groups centre $centres {
    if {[llength $group]} {
      lappend result [list $centre [lmap point $group { lindex $point 0 }]]
    }
  }
  return $result
}

# SCAN CHAIN PLACES
# A copy joins its register's chain behind the flop of that chain nearest to it. Behind the register itself the
# chain link would be a wire from the register to the far copy, on the register's own output, which is the net
# that the copy is there to shorten.
proc chain_next {flop} {
  set sinks [lindex [output_tree [[$flop findITerm Q] getNet]] 0]
  lmap iterm $sinks { expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]} }
}

proc chain_previous {flop} {
  set net [[$flop findITerm SCD] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[string match {sg13g2_sdfrbp*} [[$driver getMaster] getName]]} {
      return $driver
    }
    return ""
  }
  return ""
}

proc chain_members {flop} {
  set members [list $flop]
  set step $flop
  while {[set step [chain_previous $step]] ne "" && $step ni $members} {
    lappend members $step
  }
  set step $flop
  while {[llength [set links [chain_next $step]]] == 1} {
    set step [[lindex $links 0] getInst]
    if {$step in $members} break
    lappend members $step
  }
  return $members
}

proc join_chain {inst copy} {
  lassign [$copy getLocation] copy_x copy_y
  set place ""
  set nearest Inf
  foreach flop [chain_members $inst] {
    if {[llength [chain_next $flop]] != 1} continue
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $copy_x) + abs($y - $copy_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set place $flop
    }
  }
  if {$place eq ""} {
    error "no place on the chain of [$inst getName] for [$copy getName]"
  }
  set link [lindex [chain_next $place] 0]
  set old_net [$link getNet]
  $link disconnect
  $link connect [[$copy findITerm Q] getNet]
  [$copy findITerm SCD] connect [[$place findITerm Q] getNet]
  # A buffer that only carried the chain link is left without loads and goes.
  if {![llength [lmap iterm [$old_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] \
    && ![llength [$old_net getBTerms]]} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [is_buffer $driver]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        break
      }
    }
  }
  expr {$nearest / double($::dbu)}
}

# CLONING
# The buffer tree behind the register goes, the loads are shared out by group, and each group away from the
# register gets a copy at its centre.
proc clone_register {inst groups} {
  set root [[$inst findITerm Q] getNet]
  lassign [output_tree $root] sinks buffers
  foreach buffer $buffers {
    set out [[$buffer findITerm X] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $root
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  lassign [$inst getLocation] home_x home_y
  set home 0
  set nearest Inf
  foreach group $groups index [lsearch -all $groups *] {
    lassign [lindex $group 0] x y
    set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set home $index
    }
  }

  set copies {}
  set number 0
  foreach group $groups index [lsearch -all $groups *] {
    if {$index == $home} continue
    incr number
    lassign $group centre loads
    set copy [odb::dbInst_create $::block [$inst getMaster] "[$inst getName]_clone$number"]
    set net [odb::dbNet_create $::block "[$root getName]_clone$number"]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {$pin eq "Q"} {
        [$copy findITerm Q] connect $net
      } elseif {$pin eq "SCD"} {
        continue
      } elseif {[$iterm getNet] ne "NULL"} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    $copy setLocation {*}$centre
    $copy setPlacementStatus PLACED
    if {[$inst getRegion] ne "NULL"} {
      [$inst getRegion] addInst $copy
    }
    lappend copies $copy
  }
  foreach copy $copies {
    lappend ::chain_links [join_chain $inst $copy]
  }
  list [llength $buffers] $copies
}

set cells_before [llength [$block getInsts]]
set tns_before [total_negative_slack -max]
set plans {}
foreach row $chosen {
  lassign $row inst fanout buffers reach
  set functional [lmap iterm [lindex [output_tree [[$inst findITerm Q] getNet]] 0] {
    expr {[[$iterm getMTerm] getName] eq "SCD" ? [continue] : $iterm}
  }]
  set count [expr {min($most_groups, max(int(ceil($fanout / double($fanout_limit))), int(ceil($reach / double($group_span)))))}]
  lappend plans [list $inst [group_loads $functional $count]]
}
set removed 0
set results {}
set chain_links {}
foreach plan $plans {
  lassign $plan inst groups
  lassign [clone_register $inst $groups] buffers copies
  incr removed $buffers
  lappend results [list $inst $copies]
}
utl::info FLW 20 "[llength $results] registers cloned into [tcl::mathop::+ 0 {*}[lmap result $results { llength [lindex $result 1] }]] copies, $removed buffers removed"
if {[llength $chain_links]} {
  utl::info FLW 21 [format "copies joined their chains behind flops %.1f um away at most" \
    [tcl::mathfunc::max {*}$chain_links]]
}

# TIMING AFTER
estimate_parasitics -placement
proc copy_row {inst} {
  set functional [lmap iterm [lindex [output_tree [[$inst findITerm Q] getNet]] 0] {
    expr {[[$iterm getMTerm] getName] eq "SCD" ? [continue] : $iterm}
  }]
  format "%-58s %6d %8.0f %8.3f" [string map {\\ {}} [$inst getName]] [llength $functional] [span $functional] \
    [pin_slack $inst Q]
}

# RECORD
set listing [open $build/clone/clone.rpt w]
puts $listing "Thresholds: fanout over $fanout_limit or span over $span_limit um, Q slack within $slack_window ns of the worst\
  ([format %.3f $worst] ns), D slack at least $input_slack_floor ns, a reset and no port; groups of at most\
  $group_span um, at most $most_groups."
puts $listing ""
puts $listing "Most heavily loaded registers (loads through buffers, slow corner, placement estimates)"
puts $listing [format "%-58s %6s %7s %8s %8s %8s %5s %5s" register fanout buffers "span um" "Q slack" "D slack" ports \
  reset]
foreach row [lrange $loaded 0 19] {
  lassign $row inst fanout buffers reach q_slack d_slack ports reset
  puts $listing [format "%-58s %6d %7d %8.0f %8.3f %8.3f %5d %5s" [string map {\\ {}} [$inst getName]] $fanout \
    $buffers $reach $q_slack $d_slack $ports [expr {$reset ? "yes" : "no"}]]
}
puts $listing ""
puts $listing "Cloned registers"
puts $listing [format "%-58s %6s %7s %8s %8s" register fanout buffers "span um" "Q slack"]
foreach row $chosen result $results {
  lassign $row inst fanout buffers reach q_slack
  puts $listing [format "%-58s %6d %7d %8.0f %8.3f   before" [string map {\\ {}} [$inst getName]] $fanout $buffers \
    $reach $q_slack]
  foreach copy [concat [list $inst] [lindex $result 1]] {
    puts $listing "[copy_row $copy]   after"
  }
}
if {![llength $chosen]} {
  puts $listing "none: no register meets the thresholds"
}
puts $listing ""
puts $listing [format "setup WNS %8.3f -> %8.3f ns" $worst [worst_slack -max]]
puts $listing [format "setup TNS %8.3f -> %8.3f ns" $tns_before [total_negative_slack -max]]
puts $listing "cells     $cells_before -> [llength [$block getInsts]]; buffers removed $removed"
close $listing

save_stage clone
