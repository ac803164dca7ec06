source [file join [file dirname [info script]] setup.tcl]

read_db $build/pdn/vfb.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# ELECTRICAL REPAIR
# The scan enable is under case analysis in this mode, and its tree is built all the same.
estimate_parasitics -placement
# Sign-off extracts the slow corner with maximum RC, about 11% above the flow's estimate, so slew and load
# are repaired with a margin.
repair_design -case_ports -slew_margin 20 -cap_margin 20

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

save_stage place
