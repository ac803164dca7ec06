source [file join [file dirname [info script]] setup.tcl]

read_db $build/eco/vfb.odb
source [file join [file dirname [info script]] corners.tcl]
file mkdir $build/final

# FILLER CELLS
# The decap cells break the Metal1 spacing rule M1.b beside some neighbours, so only plain fillers are placed.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# FINAL CHECKS
utl::info FLW 60 "router markers in the final layout: [router_markers $build/final/drc.rpt]"
check_antennas -report_file $build/final/antenna.rpt

# DATABASE, DEF, NETLIST AND CONSTRAINTS
save_stage final
write_verilog -remove_cells $fillers $build/final/vfb.v
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc $build/final/vfb.sdc
