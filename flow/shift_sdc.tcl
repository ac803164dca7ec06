source [file join [file dirname [info script]] setup.tcl]

read_db $build/final/vfb.odb
source [file join [file dirname [info script]] corners.tcl]
read_corner_parasitics $build/final/vfb.spef

# SHIFT MODE CONSTRAINTS
# Written as the final stage writes the functional ones, with the port budgets resolved on the final layout.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_BUILD)/vfb_shift.sdc
