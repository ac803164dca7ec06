source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ECO_BASE)/vfb.odb
source [file join [file dirname [info script]] .. flow corners.tcl]
read_corner_parasitics $build/base/vfb.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. flow rc.tcl]
use_lef_cut_resistances
hook_extraction_rules $kit_rules
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/final
report_stage base

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Every net whose pins change is routed again. The spares and their tie nets are dont_touch, which is lifted
# only while a pin is moved.
set touched {}
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend held $old [$old isDoNotTouch]
  }
  foreach {object flag} $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
}

# THE REGISTERS AND THE PIN
set maxima {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend maxima [find_inst "u_reducer.max_s12\\\[$bit\\\]\$_DFF_P_"]
}
set port [$block findBTerm {det_tdata[11]}]
set port_net [$port getNet]
set port_buffer [[driver $port_net] getInst]
if {![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
  error "det_tdata\[11\] has no port buffer"
}
set pin_box [[lindex [$port getBPins] 0] getBBox]
set points [list [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
foreach inst $maxima {
  lappend points [centre $inst]
}
set target [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
  [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]

# SPARE GROUPS
# The group nearest the registers and the pin takes the flip-flop and the last stages of the AND, the next one
# the rest. A group counts as free while its flip-flop still has its clock tied.
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_dff$} [$inst getName] -> group]} continue
  set clock_driver [driver [[$inst findITerm CLK] getNet]]
  if {$clock_driver eq "NULL" || ![string match sg13g2_tie* [[[$clock_driver getInst] getMaster] getName]]} continue
  lappend groups [list [distance [centre $inst] $target] $group]
}
set groups [lsort -integer -index 0 $groups]
if {[llength $groups] < 2} {
  error "fewer than two free spare groups"
}
set near [lindex $groups 0 1]
set second [lindex $groups 1 1]
utl::info ECO 1 [format "spare groups %s and %s, %.1f and %.1f um from the centroid of the registers and the pin" \
  $near $second [expr {[lindex $groups 0 0] / double($dbu)}] [expr {[lindex $groups 1 0] / double($dbu)}]]
proc spare {group kind} {
  find_inst ${group}_$kind
}
set flag [spare $near dff]

# AND OF THE EIGHT BITS
# Two NAND2 and a NOR2 in each group make the AND of four bits. The near group's inverters and second NOR2 join
# the two halves.
set second_centre [centre [spare $second nand2_0]]
set by_distance [lsort -integer -index 0 [lmap inst $maxima { list [distance [centre $inst] $second_centre] $inst }]]
set far_bits [lmap entry [lrange $by_distance 0 3] { lindex $entry 1 }]
set near_bits [lmap entry [lrange $by_distance 4 7] { lindex $entry 1 }]
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name $net
  return $net
}
set half {}
foreach group [list $near $second] bits [list $near_bits $far_bits] side {0 1} {
  set pairs {}
  foreach pair {0 1} {
    set nand [spare $group nand2_$pair]
    reconnect $nand A [[[lindex $bits [expr {2 * $pair}]] findITerm Q] getNet]
    reconnect $nand B [[[lindex $bits [expr {2 * $pair + 1}]] findITerm Q] getNet]
    set net [new_net eco_saturated_nand_${side}_$pair]
    reconnect $nand Y $net
    lappend pairs $net
  }
  set nor [spare $group nor2_0]
  reconnect $nor A [lindex $pairs 0]
  reconnect $nor B [lindex $pairs 1]
  set net [new_net eco_saturated_half_$side]
  reconnect $nor Y $net
  lappend half $net
}
set joined {}
foreach side {0 1} {
  set inverter [spare $near inv_$side]
  reconnect $inverter A [lindex $half $side]
  set net [new_net eco_saturated_half_n_$side]
  reconnect $inverter Y $net
  lappend joined $net
}
set last [spare $near nor2_1]
reconnect $last A [lindex $joined 0]
reconnect $last B [lindex $joined 1]
set flag_d [new_net eco_saturated_d]
reconnect $last Y $flag_d

# THE FLAG REGISTER
# Its reset stays on the group's tie-high. It takes its clock from the leaf that clocks det_max, or from the
# nearest leaf of the same branch with room under the fanout of 8, and its scan enable from the nearest scan_en
# net with room.
set fanout_limit 8
set flag_centre [centre $flag]
set det_max {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend det_max [find_inst "u_reducer.det_max\\\[$bit\\\]\$_DFF_P_"]
}
set leaves {}
foreach inst $det_max {
  set leaf [[$inst findITerm CLK] getNet]
  set branch [[[[driver $leaf] getInst] findITerm A] getNet]
  foreach sibling [loads $branch] {
    set output [[$sibling getInst] getFirstOutput]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {[llength [loads $net]] >= $fanout_limit} continue
    dict set leaves [$net getName] [list [distance [centre [$sibling getInst]] $flag_centre] $net]
  }
}
if {![dict size $leaves]} {
  error "no leaf of det_max's branch has room"
}
set leaf [lindex [lsort -integer -index 0 [dict values $leaves]] 0 1]
reconnect $flag CLK $leaf
reconnect $flag D $flag_d

set scan_nets {}
foreach net [$block getNets] {
  set sce [lmap iterm [loads $net] { expr {[[$iterm getMTerm] getName] eq "SCE" ? $iterm : [continue]} }]
  if {![llength $sce] || [llength [loads $net]] >= $fanout_limit} continue
  set source [driver $net]
  if {$source eq "NULL" || [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} continue
  lappend scan_nets [list [distance [centre [$source getInst]] $flag_centre] $net]
}
if {![llength $scan_nets]} {
  error "no scan_en net has room"
}
set scan_enable [lindex [lsort -integer -index 0 $scan_nets] 0 1]
reconnect $flag SCE $scan_enable

# OUTPUT AND SCAN CHAIN
# The flag drives the port buffer in place of its tie. It joins the chain behind the nearest det_max register
# whose output feeds a scan input directly, and the flop that followed that register now follows the flag.
set flag_q [new_net eco_saturated_q]
reconnect $flag Q $flag_q
reconnect $port_buffer A $flag_q
set links {}
foreach inst $det_max {
  set q [[$inst findITerm Q] getNet]
  foreach iterm [loads $q] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend links [list [distance [centre $inst] $flag_centre] $q $iterm]
    }
  }
}
if {![llength $links]} {
  error "no det_max register drives a scan input directly"
}
lassign [lindex [lsort -integer -index 0 $links] 0] -> chain_net next_scan
set next_inst [$next_scan getInst]
reconnect $flag SCD $chain_net
reconnect $next_inst SCD $flag_q

# The flip-flop takes the patched RTL's register name, which the equivalence checker pairs, and keeps its spare
# name as a property for the scan and floorplan checks.
odb::dbStringProperty_create $flag eco_spare [$flag getName]
$flag rename "u_reducer.det_saturated\$_DFF_P_"
utl::info ECO 2 "flag register [$flag getName] (was $near\_dff), clock [$leaf getName], scan enable\
  [$scan_enable getName], chain after [$chain_net getName] before [$next_inst getName]"

# ROUTING OF THE CHANGED NETS
# Only the nets whose pins changed lose their wires. No cell moves, so there is no legalisation.
global_route -start_incremental
set rerouted 0
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $build/final/congestion.rpt
detailed_route -output_drc $build/final/route_drc.rpt -or_seed 1
utl::info ECO 3 "$rerouted nets routed again: [join [lsort [dict keys $touched]] {, }]"

# ANTENNAS
# A change in metal can add no diode. A violation takes the diode of the nearest spare group, which is
# connected to the net and routed again.
proc antenna_nets {} {
  check_antennas -report_file $::build/final/antenna.rpt
  set file [open $::build/final/antenna.rpt]
  set report [read $file]
  close $file
  if {[string trim $report] eq ""} {
    return {}
  }
  set names [lsort -unique [lmap {all name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $report] { set name }]]
  if {![llength $names]} {
    error "antenna report not understood: $::build/final/antenna.rpt"
  }
  return $names
}
set diode_rounds 0
while {[llength [set violating [antenna_nets]]] && $diode_rounds < 3} {
  incr diode_rounds
  global_route -start_incremental
  foreach name $violating {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "antenna report names an unknown net $name"
    }
    set net_centre [centre [[driver $net] getInst]]
    set diodes {}
    foreach inst [$block getInsts] {
      if {![string match spare_g*_diode [$inst getName]]} continue
      set tie [driver [[$inst findITerm A] getNet]]
      if {$tie eq "NULL" || ![string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} continue
      lappend diodes [list [distance [centre $inst] $net_centre] $inst]
    }
    reconnect [lindex [lsort -integer -index 0 $diodes] 0 1] A $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/final/route_drc.rpt -or_seed 1
}
if {[llength [antenna_nets]]} {
  error "antenna violations left after $diode_rounds rounds with spare diodes"
}
utl::info ECO 4 "antenna rounds with spare diodes: $diode_rounds"

# LAST ROUTER MARKERS
hook_finish_route
utl::info ECO 5 "router markers after the change: [router_markers $build/final/drc.rpt]"

# DATABASE, DEF, NETLIST AND CONSTRAINTS
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
save_stage final
write_verilog -remove_cells $fillers $build/final/vfb.v
read_sdc $::env(FLOW_SDC)
write_sdc $build/final/vfb.sdc
set listing [open $build/final/rerouted.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
