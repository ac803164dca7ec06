source [file join [file dirname [info script]] setup.tcl]

read_db $build/pdn/vfb.odb
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

save_stage global
