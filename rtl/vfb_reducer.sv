// Record packing and maximum search over the eight lane outputs.
module vfb_reducer (
  input  logic            clk,
  input  logic            rst_core_n,

  input  logic            lane_valid,
  input  logic            lane_last,
  input  logic [7:0][7:0] lane_y,

  output logic [63:0]     rec_tdata,
  output logic            rec_tvalid,
  output logic            rec_tlast,
  output logic [15:0]     det_tdata,
  output logic            det_tvalid,
  output logic            det_tlast
);

  logic [2:0]      valid_stage;      // S10 to S12
  logic [2:0]      last_stage;
  logic [63:0]     record_s10;
  logic [63:0]     record_s11;
  logic [63:0]     record_s12;

  logic [3:0][7:0] max_s10;
  logic [3:0]      index_s10;
  logic [1:0][7:0] max_s11;
  logic [1:0][1:0] index_s11;
  logic [7:0]      max_s12;
  logic [2:0]      index_s12;
  logic [7:0]      det_max;
  logic [2:0]      det_index;
  logic            det_saturated;    // det_max is 255

  // CONTROL
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_stage <= 3'b000;
      last_stage <= 3'b000;
      rec_tvalid <= 1'b0;
      rec_tlast <= 1'b0;
      det_tvalid <= 1'b0;
      det_tlast <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[1:0], lane_valid};
      last_stage <= {last_stage[1:0], lane_valid & lane_last};
      rec_tvalid <= valid_stage[2];
      rec_tlast <= last_stage[2];
      det_tvalid <= valid_stage[2];
      det_tlast <= last_stage[2];
    end
  end

  // RECORD
  always_ff @(posedge clk) begin
    record_s10 <= lane_y;
    record_s11 <= record_s10;
    record_s12 <= record_s11;
    rec_tdata <= record_s12;
  end

  // MAXIMUM TREE
  // The lower index is kept unless the higher one is strictly greater, so ties go low.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (lane_y[2 * pair + 1] > lane_y[2 * pair]) begin
        max_s10[pair] <= lane_y[2 * pair + 1];
        index_s10[pair] <= 1'b1;
      end else begin
        max_s10[pair] <= lane_y[2 * pair];
        index_s10[pair] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (max_s10[2 * pair + 1] > max_s10[2 * pair]) begin
        max_s11[pair] <= max_s10[2 * pair + 1];
        index_s11[pair] <= {1'b1, index_s10[2 * pair + 1]};
      end else begin
        max_s11[pair] <= max_s10[2 * pair];
        index_s11[pair] <= {1'b0, index_s10[2 * pair]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (max_s11[1] > max_s11[0]) begin
      max_s12 <= max_s11[1];
      index_s12 <= {1'b1, index_s11[1]};
    end else begin
      max_s12 <= max_s11[0];
      index_s12 <= {1'b0, index_s11[0]};
    end
  end

  always_ff @(posedge clk) begin
    det_max <= max_s12;
    det_index <= index_s12;
    det_saturated <= &max_s12;
  end

  assign det_tdata = {4'd0, det_saturated, det_index, det_max};

endmodule
