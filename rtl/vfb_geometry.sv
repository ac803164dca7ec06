// Radial shift and cross-range coefficient of every hypothesis, once per sweep.
module vfb_geometry (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             rst_mem_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic [9:0]       az,
  input  logic [7:0][11:0] cfg_east,
  input  logic [7:0][11:0] cfg_north,
  input  logic [7:0]       cfg_gain,

  input  logic             tbl_wr_valid,
  input  logic             tbl_wr_space,
  input  logic [7:0]       tbl_wr_addr,
  input  logic [31:0]      tbl_wr_data,
  output logic             sincos_wr_ready,

  output logic             geo_done,
  output logic [7:0][14:0] geo_d,
  output logic [7:0][14:0] geo_c,
  output logic [7:0]       geo_gain
);

  // SCHEDULE
  // The step counter runs from 1 after start to DONE_STEP and is zero while idle.
  // Operands of product pair k load at OPERAND_STEP + k, its sum at SUM_STEP + k.
  localparam logic [4:0] READ_STEP = 5'd1;
  localparam logic [4:0] OPERAND_STEP = 5'd4;
  localparam logic [4:0] LAST_OPERAND_STEP = 5'd19;
  localparam logic [4:0] SUM_STEP = 5'd6;
  localparam logic [4:0] LAST_SUM_STEP = 5'd21;
  localparam logic [4:0] DONE_STEP = 5'd22;

  logic       gated_clk;
  logic       clock_enable;
  logic       busy;
  logic       finish;
  logic [4:0] step;
  logic       read_issue;
  logic       operand_load;
  logic       sum_load;
  logic [3:0] operand_index;
  logic [3:0] sum_index;
  logic       write_request;
  logic       write_take;

  logic             sram_men;
  logic             sram_wen;
  logic             sram_ren;
  logic [7:0]       sram_addr;
  logic [31:0]      sram_din;
  logic [31:0]      sram_dout;
  logic [31:0]      capture;

  logic [7:0][11:0] east;
  logic [7:0][11:0] north;
  logic [7:0]       gain;
  logic [9:0]       azimuth;

  logic signed [16:0] table_sine;
  logic signed [16:0] table_cosine;
  logic signed [16:0] sine_next;
  logic signed [16:0] cosine_next;
  logic signed [16:0] sine;              // multiplier A factor, held for the sweep
  logic signed [16:0] cosine;            // multiplier B factor, held for the sweep
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic signed [28:0] product_a;
  logic signed [28:0] product_b;
  logic signed [14:0] rounded_a;
  logic signed [14:0] rounded_b;
  logic [7:0][14:0]   work_d;
  logic [7:0][14:0]   work_c;

  // CLOCK GATE
  // The enable covers reset as well, so the memory enables are cleared through D.
  assign write_request = tbl_wr_valid & tbl_wr_space;
  assign clock_enable = start | busy | geo_done | sram_men | write_request | ~rst_mem_n;

  vfb_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (clock_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // SEQUENCE
  assign busy = (step != 5'd0);
  assign finish = (step == DONE_STEP) & ~start;
  assign read_issue = (step == READ_STEP);
  assign operand_load = (step >= OPERAND_STEP) & (step <= LAST_OPERAND_STEP);
  assign sum_load = (step >= SUM_STEP) & (step <= LAST_SUM_STEP);
  assign operand_index = 4'(step - OPERAND_STEP);
  assign sum_index = 4'(step - SUM_STEP);

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step <= 5'd0;
      geo_done <= 1'b0;
    end else begin
      geo_done <= finish;
      if (start) begin
        step <= 5'd1;
      end else if (finish) begin
        step <= 5'd0;
      end else if (busy) begin
        step <= step + 5'd1;
      end
    end
  end

  // CONFIGURATION SNAPSHOT
  always_ff @(posedge gated_clk) begin
    if (start) begin
      east <= cfg_east;
      north <= cfg_north;
      gain <= cfg_gain;
      azimuth <= az;
    end
  end

  // TABLE PORT
  // The sweep read owns its one cycle, a table write takes any other.
  assign write_take = write_request & ~read_issue;
  assign sincos_wr_ready = write_take;

  always_ff @(posedge gated_clk) begin
    sram_men <= rst_mem_n & (read_issue | write_take);
    sram_wen <= rst_mem_n & write_take;
    sram_ren <= rst_mem_n & read_issue;
    if (read_issue) begin
      sram_addr <= azimuth[7:0];
    end else if (write_take) begin
      sram_addr <= tbl_wr_addr;
    end
    if (write_take) begin
      sram_din <= tbl_wr_data;
    end
  end

  vfb_sram_256x32 u_sram (
    .clk (gated_clk),
    .men (sram_men),
    .wen (sram_wen),
    .ren (sram_ren),
    .addr(sram_addr),
    .din (sram_din),
    .dout(sram_dout)
  );

  always_ff @(posedge gated_clk) begin
    capture <= sram_dout;
  end

  // QUADRANT
  assign table_sine = {capture[15], capture[15:0]};
  assign table_cosine = {capture[31], capture[31:16]};

  always_comb begin
    case (azimuth[9:8])
      2'd0: begin
        sine_next = table_sine;
        cosine_next = table_cosine;
      end
      2'd1: begin
        sine_next = table_cosine;
        cosine_next = -table_sine;
      end
      2'd2: begin
        sine_next = -table_sine;
        cosine_next = -table_cosine;
      end
      default: begin
        sine_next = -table_cosine;
        cosine_next = table_sine;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (step == OPERAND_STEP) begin
      sine <= sine_next;
      cosine <= cosine_next;
    end
  end

  // MULTIPLY
  // Even pairs give d from e*sin and n*cos, odd pairs give c from e*cos and n*sin.
  // Multiplier A always takes the sine and multiplier B the cosine.
  always_ff @(posedge gated_clk) begin
    if (operand_load) begin
      if (operand_index[0]) begin
        operand_a <= north[operand_index[3:1]];
        operand_b <= east[operand_index[3:1]];
      end else begin
        operand_a <= east[operand_index[3:1]];
        operand_b <= north[operand_index[3:1]];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    product_a <= 29'(operand_a) * 29'(sine);
    product_b <= 29'(operand_b) * 29'(cosine);
  end

  // ROUND AND SUM
  assign rounded_a = 15'((product_a + 29'sd8192) >>> 14);
  assign rounded_b = 15'((product_b + 29'sd8192) >>> 14);

  always_ff @(posedge gated_clk) begin
    if (sum_load) begin
      if (sum_index[0]) begin
        work_c[sum_index[3:1]] <= rounded_b - rounded_a;
      end else begin
        work_d[sum_index[3:1]] <= rounded_a + rounded_b;
      end
    end
  end

  // RESULTS
  always_ff @(posedge gated_clk) begin
    if (finish) begin
      geo_d <= work_d;
      geo_c <= work_c;
      geo_gain <= gain;
    end
  end

endmodule
