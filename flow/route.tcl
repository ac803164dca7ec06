source [file join [file dirname [info script]] setup.tcl]

read_db $build/cts/vfb.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc.tcl]
use_lef_cut_resistances
hook_extraction_rules $kit_rules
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
# Estimates on global routes foretell the nominal extraction, which reads the worst setup 0.13 to 0.2 ns better,
# and slew and load 12% lower, than sign-off at its slow corner (run record of the closure), so setup keeps
# 0.15 ns and the limits 12% in hand. Hold keeps 0.03 ns, and 0.1 ns at the SRAM inputs.
global_route -start_incremental
repair_design -slew_margin 12 -cap_margin 12
repair_timing -setup -setup_margin 0.15
sram_hold_pad 0.07
repair_timing -hold -hold_margin 0.03
sram_hold_pad 0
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
extract_corner_parasitics $build/route/vfb.spef
report_stage route
