// Per-hypothesis cell pipeline from the angular shift to the saturated average.
module vfb_lane (
  input  logic            clk,
  input  logic            rst_core_n,
  input  logic            scan_en,

  input  logic            param_load,
  input  logic [3:0]      param_sweep,
  input  logic [14:0]     param_d,
  input  logic [14:0]     param_c,
  input  logic [7:0]      param_gain,

  input  logic            beat_valid,      // S2
  input  logic            beat_tag,
  input  logic [7:0]      beat_amplitude,
  input  logic [15:0]     beat_recip,

  input  logic [1:0][7:0] sample_a,        // S4 from the bank, centre and side line
  input  logic [1:0][7:0] sample_b,

  output logic            y_valid,         // S9
  output logic [7:0]      y
);

  logic lane_clk;
  logic lane_enable;

  // SWEEP PARAMETERS
  logic [1:0][14:0] coefficient;
  logic [1:0][5:0]  range_weight;          // (-d) & 63
  logic [1:0][7:0]  gain;
  logic [5:0]       negated_fraction;

  assign negated_fraction = 6'd0 - param_d[5:0];

  // Each set has its own clock gate from the free clock, open for a load of that set, which is the set's only
  // load, so the set has no hold select.
  for (genvar t = 0; t < 2; t++) begin : g_param
    logic param_clk;
    logic param_enable;

    assign param_enable = param_load & (param_sweep[0] == 1'(t));

    vfb_clock_gate u_param_gate (
      .clk      (clk),
      .enable   (param_enable),
      .scan_en  (scan_en),
      .gated_clk(param_clk)
    );

    always_ff @(posedge param_clk) begin
      coefficient[t] <= param_c;
      range_weight[t] <= negated_fraction;
      gain[t] <= param_gain;
    end
  end

  // VALID AND TAG
  logic [9:3] valid;
  logic [7:3] tag;

  always_ff @(posedge lane_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid <= '0;
      tag <= '0;
    end else begin
      valid <= {valid[8:3], beat_valid};
      tag <= {tag[6:3], beat_tag};
    end
  end

  assign lane_enable = beat_valid | (|valid);

  vfb_clock_gate u_lane_gate (
    .clk      (clk),
    .enable   (lane_enable),
    .scan_en  (scan_en),
    .gated_clk(lane_clk)
  );

  // AMPLITUDE
  logic [7:3][7:0] amplitude;

  always_ff @(posedge lane_clk) begin
    amplitude <= {amplitude[6:3], beat_amplitude};
  end

  // S3 ANGULAR SHIFT PRODUCT
  logic signed [14:0] coefficient_now;
  logic signed [16:0] recip_signed;
  logic signed [31:0] shift_product;

  assign coefficient_now = coefficient[beat_tag];
  assign recip_signed = {1'b0, beat_recip};

  always_ff @(posedge lane_clk) begin
    shift_product <= coefficient_now * recip_signed;
  end

  // S4 CLAMP AND AZIMUTH WEIGHT
  // pa = -s lies in -64 to 64. Bit 6 of pa is set for -64 to -1 and for 64, where the
  // near line is the side line (a-1 below zero, a+1 at 64), and the low bits are the
  // weight of the far line.
  logic signed [21:0] shift_rounded;
  logic signed [7:0]  position;
  logic               near_side;           // near line from the side role
  logic [5:0]         azimuth_weight;

  assign shift_rounded = 22'((shift_product + 32'sd512) >>> 10);

  always_comb begin
    if (shift_rounded > 22'sd64) begin
      position = -8'sd64;
    end else if (shift_rounded < -22'sd64) begin
      position = 8'sd64;
    end else begin
      position = 8'(-shift_rounded);
    end
  end

  always_ff @(posedge lane_clk) begin
    near_side <= position[6];
    azimuth_weight <= position[5:0];
  end

  // S5 SAMPLES OF THE LINE PAIR
  // The bank's side line is a-1 when c > 0 and a+1 otherwise; pa < 0 only when c > 0
  // and pa = 64 only when c < 0. Where pa = 0 the far line has weight 0, so either side
  // line gives the same result.
  logic [7:0] near_a;
  logic [7:0] near_b;
  logic [7:0] far_a;
  logic [7:0] far_b;
  logic [5:0] azimuth_weight_s5;

  always_ff @(posedge lane_clk) begin
    if (near_side) begin
      near_a <= sample_a[1];
      near_b <= sample_b[1];
      far_a <= sample_a[0];
      far_b <= sample_b[0];
    end else begin
      near_a <= sample_a[0];
      near_b <= sample_b[0];
      far_a <= sample_a[1];
      far_b <= sample_b[1];
    end
    azimuth_weight_s5 <= azimuth_weight;
  end

  // S6 RANGE INTERPOLATION
  // The rounding constant and the scaled first sample join the product's sum, so
  // each stage has one carry chain after its multiplier.
  logic [5:0]         range_weight_now;
  logic signed [16:0] near_sum;
  logic signed [16:0] far_sum;
  logic [7:0]         near_value;
  logic [7:0]         far_value;
  logic [5:0]         azimuth_weight_s6;

  assign range_weight_now = range_weight[tag[5]];
  assign near_sum = $signed({3'b000, near_a, 6'd32}) + $signed({1'b0, range_weight_now}) * $signed({1'b0, near_b} - {1'b0, near_a});
  assign far_sum = $signed({3'b000, far_a, 6'd32}) + $signed({1'b0, range_weight_now}) * $signed({1'b0, far_b} - {1'b0, far_a});

  always_ff @(posedge lane_clk) begin
    near_value <= near_sum[13:6];
    far_value <= far_sum[13:6];
    azimuth_weight_s6 <= azimuth_weight_s5;
  end

  // S7 AZIMUTH INTERPOLATION
  logic signed [16:0] prior_sum;
  logic [7:0]         prior;

  assign prior_sum = $signed({3'b000, near_value, 6'd32}) + $signed({1'b0, azimuth_weight_s6}) * $signed({1'b0, far_value} - {1'b0, near_value});

  always_ff @(posedge lane_clk) begin
    prior <= prior_sum[13:6];
  end

  // S8 RECURSIVE AVERAGE
  logic [7:0]         gain_now;
  logic signed [19:0] average_sum;
  logic signed [11:0] average;

  assign gain_now = gain[tag[7]];
  assign average_sum = $signed({4'b0000, prior, 8'd128}) + $signed({1'b0, gain_now}) * $signed({1'b0, amplitude[7]} - {1'b0, prior});

  always_ff @(posedge lane_clk) begin
    average <= average_sum[19:8];
  end

  // S9 SATURATION
  always_ff @(posedge lane_clk) begin
    if (average[11]) begin
      y <= 8'd0;
    end else if (average[10:8] != 3'd0) begin
      y <= 8'd255;
    end else begin
      y <= average[7:0];
    end
  end

  assign y_valid = valid[9];

  // CHECKS
  // Interpolated values stay within a byte for every input, so the slices above
  // drop nothing.
  range_in_byte : assert property (@(posedge lane_clk) disable iff (!rst_core_n)
    valid[5] |-> (near_sum[16:14] == 3'd0) && (far_sum[16:14] == 3'd0));

  prior_in_byte : assert property (@(posedge lane_clk) disable iff (!rst_core_n)
    valid[6] |-> (prior_sum[16:14] == 3'd0));

endmodule
