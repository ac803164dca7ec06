// Register ring node with its frame decoder and the ring side of the register crossing.
module vfb_ring (
  input  logic        clk_ring,
  input  logic        rst_ring_sync_n,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_start,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_start,
  output logic        xfer_req,
  output logic [1:0]  xfer_space,
  output logic [8:0]  xfer_addr,
  output logic [31:0] xfer_data,
  input  logic        xfer_ack,
  input  logic        status_vframe,
  input  logic        status_azim,
  input  logic        status_pframe,
  input  logic        status_committed
);

  localparam int DEPTH = 8;

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  localparam logic [1:0] SPACE_REGISTERS = 2'd0;
  localparam logic [1:0] SPACE_RECIP = 2'd1;
  localparam logic [1:0] SPACE_SINCOS = 2'd2;

  localparam logic [11:0] ADDR_COMMIT = 12'd9;
  localparam logic [11:0] ADDR_STATUS = 12'd16;

  // SYNCHRONIZERS
  logic core_reset_ring_n;  // ring copy of the core reset
  logic ack_sync;
  logic vframe_sync;
  logic azim_sync;
  logic pframe_sync;
  logic committed_sync;

  // Asserted through both stages as well, so the copy is a clk_ring signal and every
  // register that reads it (the take of a write, which drives both the request and the
  // acknowledge, and the STATUS byte) sees the same value.
  vfb_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_core_reset_ring (
    .clk      (clk_ring),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reset_ring_n)
  );

  vfb_sync u_ack_sync (
    .clk  (clk_ring),
    .rst_n(rst_ring_sync_n),
    .d    (xfer_ack),
    .q    (ack_sync)
  );

  vfb_sync u_vframe_sync (
    .clk  (clk_ring),
    .rst_n(rst_ring_sync_n),
    .d    (status_vframe),
    .q    (vframe_sync)
  );

  vfb_sync u_azim_sync (
    .clk  (clk_ring),
    .rst_n(rst_ring_sync_n),
    .d    (status_azim),
    .q    (azim_sync)
  );

  vfb_sync u_pframe_sync (
    .clk  (clk_ring),
    .rst_n(rst_ring_sync_n),
    .d    (status_pframe),
    .q    (pframe_sync)
  );

  vfb_sync u_committed_sync (
    .clk  (clk_ring),
    .rst_n(rst_ring_sync_n),
    .d    (status_committed),
    .q    (committed_sync)
  );

  // PASS-THROUGH STAGES
  // Stage 0 is the input register at the pins. A byte sampled at edge t is in
  // stage k after edge t + k and leaves through the output register at t + 8.
  logic [DEPTH-1:0]      stage_start;
  logic [DEPTH-1:0][7:0] stage_data;

  always_ff @(posedge clk_ring or negedge rst_ring_sync_n) begin
    if (!rst_ring_sync_n) begin
      stage_start <= '0;
      stage_data <= '0;
    end else begin
      stage_start <= {stage_start[DEPTH-2:0], ring_in_start};
      stage_data <= {stage_data[DEPTH-2:0], ring_in_data};
    end
  end

  // FRAME FIELDS
  // When byte 0 reaches the last stage, bytes 1 to 7 fill the stages behind it.
  logic        frame_whole;
  logic [7:0]  head;
  logic        head_done;
  logic [5:0]  head_hop;
  logic [1:0]  frame_op;
  logic [1:0]  frame_space;
  logic [11:0] frame_addr;
  logic [31:0] frame_data;

  assign frame_whole = stage_start[7] && !(|stage_start[6:0]);
  assign head = stage_data[7];
  assign head_done = head[6];
  assign head_hop = head[5:0];
  assign frame_op = stage_data[6][7:6];
  assign frame_space = stage_data[6][5:4];
  assign frame_addr = {stage_data[6][3:0], stage_data[5]};
  assign frame_data = {stage_data[4], stage_data[3], stage_data[2], stage_data[1]};

  // DECODE
  logic addressed;
  logic passing;
  logic target_config;
  logic target_status;
  logic target_table;
  logic crossing_idle;
  logic write_allowed;
  logic take_write;
  logic take_read;
  logic take;

  assign addressed = frame_whole && !head_done && head_hop == 6'd0;
  assign passing = frame_whole && !head_done && head_hop != 6'd0;

  assign target_config = frame_space == SPACE_REGISTERS && frame_addr <= ADDR_COMMIT;
  assign target_status = frame_space == SPACE_REGISTERS && frame_addr == ADDR_STATUS;
  assign target_table = (frame_space == SPACE_RECIP && frame_addr < 12'd512) || (frame_space == SPACE_SINCOS && frame_addr < 12'd256);

  assign crossing_idle = !xfer_req && !ack_sync;

  // A committed set must be copied before the pending set may change again
  assign write_allowed = target_status || target_table || (target_config && !committed_sync);

  assign take_write = addressed && frame_op == OP_WRITE && write_allowed && crossing_idle && core_reset_ring_n;
  assign take_read = addressed && frame_op == OP_READ && target_status;
  assign take = take_write || take_read;

  // READ-BACK
  // Byte number of a taken read in the last stage, zero when none
  logic [2:0] read_index;
  logic [7:0] status_byte;
  logic       read_zero;
  logic       read_status;

  assign status_byte = {3'b000, !core_reset_ring_n, committed_sync, pframe_sync, azim_sync, vframe_sync};
  assign read_zero = read_index == 3'd3 || read_index == 3'd4 || read_index == 3'd5;
  assign read_status = read_index == 3'd6;

  // DECODER CLOCK
  logic decoder_enable;
  logic decoder_clk;

  assign decoder_enable = frame_whole || read_index != 3'd0;

  vfb_clock_gate u_decoder_gate (
    .clk      (clk_ring),
    .enable   (decoder_enable),
    .scan_en  (scan_en),
    .gated_clk(decoder_clk)
  );

  always_ff @(posedge decoder_clk or negedge rst_ring_sync_n) begin
    if (!rst_ring_sync_n) begin
      read_index <= 3'd0;
    end else if (take_read) begin
      read_index <= 3'd1;
    end else if (read_index != 3'd0) begin
      read_index <= read_index + 3'd1;
    end
  end

  // HELD WRITE
  // No reset, so a ring reset can never change a write that the core may be performing
  always_ff @(posedge decoder_clk) begin
    if (take_write) begin
      xfer_space <= frame_space;
      xfer_addr <= frame_addr[8:0];
      xfer_data <= frame_data;
    end
  end

  // REQUEST
  always_ff @(posedge clk_ring or negedge rst_ring_sync_n) begin
    if (!rst_ring_sync_n) begin
      xfer_req <= 1'b0;
    end else if (take_write) begin
      xfer_req <= 1'b1;
    end else if (ack_sync) begin
      xfer_req <= 1'b0;
    end
  end

  // OUTPUT REGISTER
  logic [7:0] out_next;

  always_comb begin
    out_next = stage_data[7];
    if (addressed) begin
      out_next = {take, 1'b1, 6'd0};
    end else if (passing) begin
      out_next = {head[7:6], head_hop - 6'd1};
    end else if (read_zero) begin
      out_next = 8'h00;
    end else if (read_status) begin
      out_next = status_byte;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_sync_n) begin
    if (!rst_ring_sync_n) begin
      ring_out_start <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_start <= stage_start[7];
      ring_out_data <= out_next;
    end
  end

  // PROTOCOL ASSERTIONS
  held_stable : assert property (@(posedge clk_ring)
    xfer_req |=> !xfer_req || $stable({xfer_space, xfer_addr, xfer_data}));

  request_when_idle : assert property (@(posedge clk_ring)
    !xfer_req && (ack_sync || !core_reset_ring_n) |=> !xfer_req);

  taken_address_exists : assert property (@(posedge clk_ring)
    take_write |-> frame_addr < 12'd512);

endmodule
