# The settings that every configuration of vfb shares: the macros, scan, the crossings and the power goal. Each
# configuration names its own modes, since the core clock's period is the configuration's.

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
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ring.u_core_reset_ring.*"]
modes = ["func"]
reason = "the ring's copy of the core reset is asserted and released through its two-stage synchroniser, so the take of a write, which drives both the request into the core and the acknowledge, reads one clk_ring register"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two-stage synchronizers, but for the copy of rst_n that clears the memory enables, which its synchronizer asserts on clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.xfer_req", "u_regs.xfer_ack", "u_regs.status_vframe", "u_regs.status_azim", "u_regs.status_pframe", "u_regs.status_committed"]
reason = "the write request, its acknowledge and the status flags are levels, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_addr", "u_ring.xfer_data", "u_ring.xfer_space"]
reason = "held write address and data, stable while the request is high; the core takes them only after the synchronized request rises"

# GOALS
# Power at the workload, the specification's target (Power), at most 52 mW.
[[goal]]
figure = "power_mw"
max = 52
