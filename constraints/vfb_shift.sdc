# CLOCKS
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name clk_ring -period $shift_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# The chains shift and the reset synchronizers are bypassed, as the tester drives them in this mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Core clock ports
set core_in [get_ports {video_tdata[*] video_tuser[*] video_tvalid video_tlast prior_tdata[*] prior_tuser prior_tvalid
  prior_tlast scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en scan_mode}]
set core_out [get_ports {video_tready prior_tready prior_restart prior_restart_line[*] rec_tdata[*] rec_tvalid rec_tlast
  det_tdata[*] det_tvalid det_tlast scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 18.0 $core_in
set_input_delay {*}$core -min 0.1 $core_in
set_output_delay {*}$core -max 18.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# Ring clock ports
set ring_in [get_ports {ring_in_data[*] ring_in_start scan_in[0]}]
set ring_out [get_ports {ring_out_data[*] ring_out_start scan_out[0]}]
set_input_delay {*}$ring -max 18.0 $ring_in
set_input_delay {*}$ring -min 0.1 $ring_in
set_output_delay {*}$ring -max 18.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# RESETS
# The tester drives the resets straight to the registers here, with no relation to either clock, so they get a
# bound on wire and buffer delay in place of a port budget.
set_max_delay 18.0 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
# Assertion is asynchronous, so no hold relation to either clock exists.
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# RING TO CORE CROSSING
# The functional crossing stays in place while shifting and is held to the same single core period as in the
# functional mode, the period of the grade in force (CLK_PERIOD, as in the functional constraints).
if {![info exists ::env(CLK_PERIOD)]} {
  error "vfb_shift.sdc: CLK_PERIOD is not set"
}
set core_period $::env(CLK_PERIOD)
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
# The handshake orders capture after the data is stable, so no hold relation exists between the clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
# Acknowledge and status flags return through synchronizers on the ring clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
# The acknowledge and the flags are sampled only through synchronizers, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
