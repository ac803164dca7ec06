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

# LAST ROUTER MARKERS
hook_finish_route
utl::info FLW 50 "router markers after the repair: [router_markers $build/eco/drc.rpt]"
check_antennas -report_file $build/eco/antenna.rpt

# ROUTED TIMING
# Extraction drops the router's patches, so the database is written first.
save_stage eco
extract_corner_parasitics $build/eco/vfb.spef
report_stage eco
