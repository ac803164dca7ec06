source [file join [file dirname [info script]] setup.tcl]

read_db $build/clone/vfb.odb
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ELECTRICAL REPAIR
# The scan enable is under case analysis in this mode, and its tree is built all the same.
estimate_parasitics -placement
hook_repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

save_stage place
