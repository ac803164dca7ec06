# The layout's design, files, constant outputs and planted faults, shared by the whole runs at each grade
# (signoff/vfb.toml at 8.0 ns, signoff/vfb_143.toml at 7.0 ns) and the DRC runs of their own
# (signoff/vfb_drc_extra.toml, signoff/vfb_density.toml).
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/vfb.v"
def = "$layout/final/vfb.def"
gds = "$layout/final/vfb.gds"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["det_tdata[12]", "det_tdata[13]", "det_tdata[14]", "det_tdata[15]"]
reason = "reserved bits of the detection, held at zero by the interface specification"

# FAULTS
# The saturation flag's faults, each caught by the golden run.
[[fault]]
patch = "tests/faults/flag_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_at_254.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_stuck_low.patch"
fails = "bench"
