# The first change in metal on the frozen base of release 1.2: the saturation flag of the detection, made from
# spare cells by eco/flag.tcl. The patched RTL, testbench and netlist come from eco/ through make.
include = ["signoff/vfb.limits.toml", "signoff/vfb.power.toml", "signoff/vfb.common.toml"]
name = "vfb_eco1"
design = "eco/design.json"

[vars]
layout = "build/eco1"

[files]
synth = "$layout/synth/vfb.v"
def = "$layout/final/vfb.def"
gds = "$layout/final/vfb.gds"

# DECKS
# As for the base, the whole run leaves the kit's extra DRC rules out at this size.
[decks]
extra_rules = false

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["det_tdata[12]", "det_tdata[13]", "det_tdata[14]", "det_tdata[15]"]
reason = "reserved bits of the detection, held at zero by the interface specification"

# FROZEN BASE
# The start is the rebuilt base's final DEF, copied to a folder of its own before the change.
[frozen]
start = "$layout/start/vfb.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
except = ["u_reducer.det_saturated$_DFF_P_", "spare_g127_dff"]
reason = "the flag's register is the spare flip-flop spare_g127_dff, renamed to the patched RTL's register and joined to a leaf of det_max's clock branch as a new sink"

# GOALS
# A change in metal adds, removes, moves and resizes no cell: base_layers and placement above find the same
# cells in the same places. The frozen check pairs cells by name, so the flag register's rename reads as one cell
# added and one removed, and the two must stay equal. The rerouted nets are recorded.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_net_added"
value = "cells_added - cells_removed"
min = 0
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

# FAULTS
# Each is planted in the patched copy of the RTL, which make writes to build/eco/src.
[[fault]]
patch = "eco/faults/flag_late.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flag_at_254.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flag_stuck_low.patch"
fails = "bench"
