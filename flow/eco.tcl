source [file join [file dirname [info script]] setup.tcl]

read_db $build/route/vfb.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# Sign-off's slow corner with maximum RC read the slew of long nets up to 1.6 times the flow's figure (2.83 against
# 1.73 ns on one scan net), so the routed repair holds every slew to 1.0 ns, 40% of the library's limit.
set_max_transition 1.0 [current_design]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir $build/eco

# REPAIR ON EXTRACTED WIRES
# Each round extracts, repairs what fails, routes the changed nets again and keeps the round only if it gained.
# Routing took the SRAM data inputs from 0.1 ns to 0.05 ns of hold at the fast corner, and the sign-off
# extraction reads about 25 ps less there, so the hold margin of the clock tree stage is asked for again.
repair_routed_timing -rounds 3 -setup_margin 0.02 -hold_margin 0.1 -design_args {-slew_margin 20 -cap_margin 20} \
  -route_args {-or_seed 1}

# LAST ROUTER MARKERS
finish_route
utl::info FLW 50 "router markers after the repair: [router_markers $build/eco/drc.rpt]"
check_antennas -report_file $build/eco/antenna.rpt

# ROUTED TIMING
# Extraction drops the router's patches, so the database is written first.
save_stage eco
extract_parasitics -for_timing
report_stage eco
