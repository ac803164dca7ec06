kind = "block"
kit = "ihp-sg13g2"
cells = 190000

[timing]
max_fanout = 24

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.port]]
name = "video_*"
modes = ["func"]
input_ns = [0.1, 3.2]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "prior_*"
modes = ["func"]
input_ns = [0.1, 3.2]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "det_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.1, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 3.2]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_cells_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
max = 4900000
