source [file join [file dirname [info script]] setup.tcl]

read_db $build/final/vfb.odb
source [file join [file dirname [info script]] corners.tcl]
read_corner_parasitics $build/final/vfb.spef

# ROUTED TIMING
# Port budgets count from the mean clock arrival, so the constraints are read once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage final
report_sram_clocks $build/final/sram_clocks.rpt
