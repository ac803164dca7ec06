source [file join [file dirname [info script]] setup.tcl]

read_db $build/route/vfb.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc.tcl]
use_lef_cut_resistances
hook_extraction_rules $kit_rules
set_dont_use $flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir $build/eco

# REPAIR ON EXTRACTED WIRES
# The repair extracts nominal wires at both corners. Against sign-off's slow corner that reads the worst setup
# 0.13 to 0.2 ns better and slew and load 12% lower, and hold at the fast corner within 10 ps (run record of the
# closure), so setup keeps 0.15 ns, the limits 12% and hold 0.02 ns in hand.
hook_routed_repair 0.15 0.02 12

# LIMITS AT THE SIGN-OFF'S CORNERS
# The repair reads nominal wires, so a pin just under its limit there can be over it at the slow corner (305 fF
# against 300 on one buffer in the first run with the corner parasitics). Up to three rounds on the corner
# parasitics mend those, and only the nets that a round changed are routed again.
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc net_shapes {} {
  set shapes {}
  foreach net [$::block getNets] {
    dict set shapes [$net getName] [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] \
        [[[$iterm getInst] getMaster] getName]
    }]
  }
  return $shapes
}

set block [ord::get_db_block]
extract_corner_parasitics $build/eco/limits.spef
set over_before [limit_violations]
set rerouted 0
set rounds 0
while {[limit_violations] && $rounds < 3} {
  incr rounds
  set shapes [net_shapes]
  global_route -start_incremental
  repair_design
  detailed_placement
  foreach net [$block getNets] {
    set name [$net getName]
    set now [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] \
        [[[$iterm getInst] getMaster] getName]
    }]
    if {[dict exists $shapes $name] && [dict get $shapes $name] eq $now} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco/drc_limits.rpt -or_seed 1
  extract_corner_parasitics $build/eco/limits.spef
}
utl::info FLW 45 "pins over a limit at the corners: $over_before before, [limit_violations] after $rounds rounds;\
  $rerouted nets routed again"

# SRAM CLOCK OFFSET ON EXTRACTED WIRES
# The tree sets each offset on the placement estimate, and routing takes 0.01 to 0.13 ns off it, more on the longer
# taps (area-trial). A pin that left the window (0.9 to 1.2 ns slow, at least 0.42 ns fast, each with 0.02 ns in
# hand) gets the neighbouring cell of the tree's list on the side of the window, and the changed nets are routed
# again. A pin outside at both ends stays as it is.
source [file join [file dirname [info script]] clock_offset.tcl]
set trim_low_slow 0.92
set trim_high_slow 1.18
set trim_low_fast 0.44
set offset_macros [lmap inst [$block getInsts] {
  expr {[string match RM_IHPSG13_1P_512x* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set offset_state {}
foreach macro $offset_macros {
  set clock_pin [$macro findITerm A_CLK]
  set driver [[net_driver [$clock_pin getNet]] getInst]
  set trim ""
  if {[string match *_trim [$driver getName]]} {
    set trim $driver
    set driver [[net_driver [[$trim findITerm A] getNet]] getInst]
  }
  set entry [[$driver getMaster] getName]
  if {$trim ne ""} {
    lappend entry [[$trim getMaster] getName]
  }
  set index [lsearch -exact $offset_cells $entry]
  if {$index < 0} {
    error "[$macro getName] has offset cells $entry, which the list does not hold"
  }
  dict set offset_state $macro [dict create buffer $driver trim $trim index $index \
    registers [macro_registers $macro]]
}

proc routed_offset {macro} {
  set registers [dict get $::offset_state $macro registers]
  set pin [iterm_name [$macro findITerm A_CLK]]
  list [expr {[registers_mean $registers slow] - [rise_arrival $pin slow]}] \
    [expr {[registers_mean $registers fast] - [rise_arrival $pin fast]}]
}

set trimmed 0
for {set round 1} {$round <= 2} {incr round} {
  set moves {}
  foreach macro $offset_macros {
    lassign [routed_offset $macro] slow fast
    set index [dict get $offset_state $macro index]
    set step 0
    if {$slow > $trim_high_slow && $fast >= $trim_low_fast} {
      set step 1
    } elseif {($fast < $trim_low_fast || $slow < $trim_low_slow) && $slow <= $trim_high_slow} {
      set step -1
    }
    utl::info FLW 46 [format "%s routed offset %.3f / %.3f ns with %s%s" [$macro getName] $slow $fast \
      [join [lindex $offset_cells $index] +] [expr {$step ? ", moved by $step" : ""}]]
    set next [expr {$index + $step}]
    if {$step && $next >= 0 && $next < [llength $offset_cells]} {
      lappend moves $macro $next
    }
  }
  if {![llength $moves]} break
  set shapes [net_shapes]
  global_route -start_incremental
  foreach {macro next} $moves {
    set entry [lindex $offset_cells $next]
    use_master [dict get $offset_state $macro buffer] [lindex $entry 0]
    use_trim $macro [lindex $entry 1]
    dict set offset_state $macro index $next
    incr trimmed
  }
  detailed_placement
  foreach net [$block getNets] {
    set name [$net getName]
    set now [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] \
        [[[$iterm getInst] getMaster] getName]
    }]
    if {[dict exists $shapes $name] && [dict get $shapes $name] eq $now} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco/drc_offset.rpt -or_seed 1
  extract_corner_parasitics $build/eco/offset.spef
}
utl::info FLW 47 "$trimmed offset cells changed on extracted wires"

# LAST ROUTER MARKERS
hook_finish_route
utl::info FLW 50 "router markers after the repair: [router_markers $build/eco/drc.rpt]"
check_antennas -report_file $build/eco/antenna.rpt

# ROUTED TIMING
# Extraction drops the router's patches, so the database is written first.
save_stage eco
extract_corner_parasitics $build/eco/vfb.spef
report_stage eco
