source [file join [file dirname [info script]] setup.tcl]

read_db $build/cts/vfb.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# Sign-off's slow corner with maximum RC read the slew of long nets up to 1.6 times the flow's figure (2.83 against
# 1.73 ns on one scan net), and weak buffers on long nets lost up to 0.5 ns of setup against the flow's figure
# (run vfb-2), so the flow holds every slew to 0.8 ns on global routes.
set_max_transition 0.8 [current_design]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir $build/route

# GLOBAL ROUTE
# Metal2 is kept clear for pin access, since a crowded Metal2 slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -congestion_report_file $build/route/congestion.rpt -guide_file $build/route/first.guide
estimate_parasitics -global_routing
report_stage route _global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repaired.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $build/route/antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/route/drc.rpt -or_seed 1
check_antennas -report_file $build/route/antenna.rpt
utl::info FLW 40 "router markers after detailed route: [router_markers $build/route/drc_check.rpt]"

# ROUTED TIMING
# Extraction drops the router's patches, so the database is written first.
save_stage route
extract_parasitics -for_timing
report_stage route
