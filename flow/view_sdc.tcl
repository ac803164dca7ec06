source [file join [file dirname [info script]] setup.tcl]

read_db $build/final/vfb.odb
source [file join [file dirname [info script]] corners.tcl]
read_corner_parasitics $build/final/vfb.spef

# CONSTRAINTS OF A VIEW
# Written as the final stage writes the grade's functional ones, with the port budgets resolved on the final
# layout, for the mode and period given.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_IN)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_SDC_OUT)
