// Core side of the register crossing with the configuration sets and sticky flags.
module vfb_regs (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             xfer_req,
  input  logic [1:0]       xfer_space,
  input  logic [8:0]       xfer_addr,
  input  logic [31:0]      xfer_data,
  output logic             xfer_ack,
  input  logic             copy_point,
  input  logic             err_vframe,
  input  logic             err_azim,
  input  logic             err_pframe,
  output logic [7:0][11:0] cfg_east,
  output logic [7:0][11:0] cfg_north,
  output logic [7:0]       cfg_gain,
  output logic             tbl_wr_valid,
  output logic             tbl_wr_space,
  output logic [8:0]       tbl_wr_addr,
  output logic [31:0]      tbl_wr_data,
  input  logic             recip_wr_ready,
  input  logic             sincos_wr_ready,
  output logic             status_vframe,
  output logic             status_azim,
  output logic             status_pframe,
  output logic             status_committed
);

  localparam logic [8:0] ADDR_GAIN = 9'd8;
  localparam logic [8:0] ADDR_COMMIT = 9'd9;
  localparam logic [8:0] ADDR_STATUS = 9'd16;

  // REQUEST
  // The held space, address and data are read only while req_sync is high, and the
  // ring keeps them stable from before req rises until it sees the acknowledge.
  logic req_sync;

  vfb_sync u_req_sync (
    .clk  (clk),
    .rst_n(rst_core_n),
    .d    (xfer_req),
    .q    (req_sync)
  );

  // WRITE DECODE
  logic       perform;
  logic       register_write;
  logic       table_write;
  logic       disp_write;
  logic       gain_write;
  logic       commit_write;
  logic       status_write;
  logic [2:0] flag_clear;
  logic       table_taken;

  assign perform = req_sync && !xfer_ack && !tbl_wr_valid;
  assign register_write = perform && xfer_space == 2'd0;
  assign table_write = perform && xfer_space != 2'd0;

  assign disp_write = register_write && xfer_addr[8:3] == 6'd0;
  assign gain_write = register_write && xfer_addr == ADDR_GAIN;
  assign commit_write = register_write && xfer_addr == ADDR_COMMIT;
  assign status_write = register_write && xfer_addr == ADDR_STATUS;
  assign flag_clear = status_write ? xfer_data[2:0] : 3'b000;

  assign table_taken = tbl_wr_valid && (tbl_wr_space ? sincos_wr_ready : recip_wr_ready);

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      xfer_ack <= 1'b0;
    end else if (!req_sync) begin
      xfer_ack <= 1'b0;
    end else if (register_write || table_taken) begin
      xfer_ack <= 1'b1;
    end
  end

  // PENDING SET
  logic [7:0][11:0] pending_east;
  logic [7:0][11:0] pending_north;
  logic [7:0]       pending_gain;

  // Each displacement register and the gain have a clock gate of their own, open for a write to that register,
  // which is the register's only load, so none has a hold select.
  for (genvar i = 0; i < 8; i++) begin : g_pending_disp
    logic disp_clk;
    logic disp_enable;

    assign disp_enable = disp_write & (xfer_addr[2:0] == 3'(i));

    vfb_clock_gate u_disp_gate (
      .clk      (clk),
      .enable   (disp_enable),
      .scan_en  (scan_en),
      .gated_clk(disp_clk)
    );

    always_ff @(posedge disp_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        pending_east[i] <= '0;
        pending_north[i] <= '0;
      end else begin
        pending_east[i] <= xfer_data[11:0];
        pending_north[i] <= xfer_data[27:16];
      end
    end
  end

  logic gain_clk;

  vfb_clock_gate u_gain_gate (
    .clk      (clk),
    .enable   (gain_write),
    .scan_en  (scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_gain <= '0;
    end else begin
      pending_gain <= xfer_data[7:0];
    end
  end

  // COMMIT AND NEXT SET
  logic copy;

  assign copy = copy_point && status_committed;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_committed <= 1'b0;
    end else if (commit_write) begin
      status_committed <= 1'b1;
    end else if (copy_point) begin
      status_committed <= 1'b0;
    end
  end

  // The next set has one gate, open for the copy, which is its only load.
  logic cfg_clk;

  vfb_clock_gate u_cfg_gate (
    .clk      (clk),
    .enable   (copy),
    .scan_en  (scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_east <= '0;
      cfg_north <= '0;
      cfg_gain <= '0;
    end else begin
      cfg_east <= pending_east;
      cfg_north <= pending_north;
      cfg_gain <= pending_gain;
    end
  end

  // STICKY FLAGS
  // A flag raised in the cycle of a STATUS write stays set
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_vframe <= 1'b0;
      status_azim <= 1'b0;
      status_pframe <= 1'b0;
    end else begin
      status_vframe <= err_vframe || (status_vframe && !flag_clear[0]);
      status_azim <= err_azim || (status_azim && !flag_clear[1]);
      status_pframe <= err_pframe || (status_pframe && !flag_clear[2]);
    end
  end

  // TABLE WRITE
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tbl_wr_valid <= 1'b0;
    end else if (table_write) begin
      tbl_wr_valid <= 1'b1;
    end else if (table_taken) begin
      tbl_wr_valid <= 1'b0;
    end
  end

  // The held table write has a gate open for a table write, its only load.
  logic table_clk;

  vfb_clock_gate u_table_gate (
    .clk      (clk),
    .enable   (table_write),
    .scan_en  (scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    tbl_wr_space <= xfer_space[1];
    tbl_wr_addr <= xfer_addr;
    tbl_wr_data <= xfer_data;
  end

  // PROTOCOL ASSERTIONS
  held_stable : assert property (@(posedge clk)
    req_sync |=> !req_sync || $stable({xfer_space, xfer_addr, xfer_data}));

  table_held : assert property (@(posedge clk)
    tbl_wr_valid && !table_taken |=> $stable({tbl_wr_space, tbl_wr_addr, tbl_wr_data}));

  ack_follows_request : assert property (@(posedge clk)
    !req_sync |=> !xfer_ack);

endmodule
