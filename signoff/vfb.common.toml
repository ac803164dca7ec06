# The design's part of the sign-off configuration, shared by signoff/vfb.toml (the whole run) and the
# DRC runs of their own (signoff/vfb_drc_extra.toml, signoff/vfb_density.toml), which differ only in [decks].
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/vfb.v"
def = "$layout/final/vfb.def"
gds = "$layout/final/vfb.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfb_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.xfer_req", "u_regs.xfer_ack", "u_regs.status_vframe", "u_regs.status_azim", "u_regs.status_pframe", "u_regs.status_committed"]
reason = "the write request, its acknowledge and the status flags are levels, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_addr", "u_ring.xfer_data", "u_ring.xfer_space"]
reason = "held write address and data, stable while the request is high; the core takes them only after the synchronized request rises"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["det_tdata[11]", "det_tdata[12]", "det_tdata[13]", "det_tdata[14]", "det_tdata[15]"]
reason = "reserved bits of the detection, held at zero by the interface specification"

# GOALS
# Power at the workload, from the power recovery plan: 18% below release 1.0's 63.5 mW.
[[goal]]
figure = "power_mw"
max = 52
