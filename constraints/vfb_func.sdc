# CLOCKS
# The core clock's period is the mode's: 7.0 ns for the 143 MHz grade, 8.0 ns for the specification's 125 MHz. The
# sign-off configuration and the flow each set CLK_PERIOD; without it the constraints are not read.
if {![info exists ::env(CLK_PERIOD)]} {
  error "vfb_func.sdc: CLK_PERIOD is not set"
}
set core_period $::env(CLK_PERIOD)
set ring_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SRAM CLOCK OFFSET
# The eight window banks and the reciprocal table are clocked ahead of the registers that they talk to, so that
# their reads fit the period (specification, Clocking). Before the tree is built the offset is an ideal latency
# on their clock pins; after it the tree itself gives every arrival and this latency is not set.
set sram_offset 1.05
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -$sram_offset [get_pins -of_objects \
    [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_512x*"] -filter "name == A_CLK"]
}

# MODE
# Scan shift and the reset bypass are held off, so that only the functional paths are timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 24 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival clk_ring]

# Video stream
set video_in [get_ports {video_tdata[*] video_tuser[*] video_tvalid video_tlast}]
set_input_delay {*}$core -max 3.2 $video_in
set_input_delay {*}$core -min 0.1 $video_in
set_output_delay {*}$core -max 4.0 [get_ports video_tready]
set_output_delay {*}$core -min 0.0 [get_ports video_tready]

# Prior stream
set prior_in [get_ports {prior_tdata[*] prior_tuser prior_tvalid prior_tlast}]
set prior_out [get_ports {prior_tready prior_restart prior_restart_line[*]}]
set_input_delay {*}$core -max 3.2 $prior_in
set_input_delay {*}$core -min 0.1 $prior_in
set_output_delay {*}$core -max 4.0 $prior_out
set_output_delay {*}$core -min 0.0 $prior_out

# Records
set record_out [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]
set_output_delay {*}$core -max 3.6 $record_out
set_output_delay {*}$core -min 0.0 $record_out

# Detections
set detection_out [get_ports {det_tdata[*] det_tvalid det_tlast}]
set_output_delay {*}$core -max 4.0 $detection_out
set_output_delay {*}$core -min 0.0 $detection_out

# Register ring
set ring_in [get_ports {ring_in_data[*] ring_in_start}]
set ring_out [get_ports {ring_out_data[*] ring_out_start}]
set_input_delay {*}$ring -max 18.0 $ring_in
set_input_delay {*}$ring -min 0.1 $ring_in
set_output_delay {*}$ring -max 18.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# Scan ports, chain 0 on the ring clock
set scan_in_core [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en scan_mode}]
set scan_out_core [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3.2 $scan_in_core
set_input_delay {*}$core -min 0.1 $scan_in_core
set_output_delay {*}$core -max 4.0 $scan_out_core
set_output_delay {*}$core -min 0.0 $scan_out_core
set_input_delay {*}$ring -max 3.2 [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0.1 [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max 4.0 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[0]}]

# RESETS
# The resets are asynchronous and released through synchronizers, so they get a bound on wire and buffer delay
# in place of a port budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
# Assertion is asynchronous, so no hold relation to either clock exists.
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# RING TO CORE CROSSING
# Requests and held data cross through a four-phase handshake qualified by a synchronizer, so the data path
# needs only to settle within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
# The handshake orders capture after the data is stable, so no hold relation exists between the clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
# Acknowledge and status flags return through synchronizers on the ring clock and are held for several ring cycles.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
# The acknowledge and the flags are sampled only through synchronizers, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
