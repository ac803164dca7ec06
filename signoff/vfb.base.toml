# The base layout's design, files and constant outputs, shared by the whole run (signoff/vfb.toml) and the DRC
# runs of their own (signoff/vfb_drc_extra.toml, signoff/vfb_density.toml), which differ only in [decks].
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
names = ["det_tdata[11]", "det_tdata[12]", "det_tdata[13]", "det_tdata[14]", "det_tdata[15]"]
reason = "reserved bits of the detection, held at zero by the interface specification"
