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

# SRAM INPUT DIODES
# The layout tool's antenna check leaves out a Metal2 wire that ends on an SRAM pin, where the sign-off read a
# ratio of 220 against 200, so every SRAM input driven by logic gets a diode beside its pin before routing.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    lassign [$iterm getAvgXY] found x y
    set below [expr {abs($y - [$box yMin]) < abs($y - [$box yMax])}]
    set y [expr {$below ? [$box yMin] - 2 * [$diode_master getHeight] : [$box yMax] + [$diode_master getHeight]}]
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 41 "$diodes diodes at SRAM inputs"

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
