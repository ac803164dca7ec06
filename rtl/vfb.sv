// Velocity-filter bank integrator.
module vfb #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        clk_ring,
  input  logic        rst_n,
  input  logic        rst_ring_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_start,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_start,

  input  logic [7:0]  video_tdata,
  input  logic [9:0]  video_tuser,
  input  logic        video_tvalid,
  output logic        video_tready,
  input  logic        video_tlast,

  input  logic [63:0] prior_tdata,
  input  logic        prior_tuser,
  input  logic        prior_tvalid,
  output logic        prior_tready,
  input  logic        prior_tlast,
  output logic        prior_restart,
  output logic [9:0]  prior_restart_line,

  output logic [63:0] rec_tdata,
  output logic        rec_tvalid,
  output logic        rec_tlast,
  output logic [15:0] det_tdata,
  output logic        det_tvalid,
  output logic        det_tlast
);

  localparam int HYPOTHESES = 8;
  localparam int PAIRS = HYPOTHESES / 2;

  // The chains are stitched in the layout.
  assign scan_out = 8'd0;

  // RESETS
  logic rst_core_n;
  logic rst_mem_n;
  logic rst_ring_sync_n;

  vfb_reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_core_n)
  );

  vfb_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_mem_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_mem_n)
  );

  vfb_reset_sync u_ring_reset (
    .clk      (clk_ring),
    .rst_in_n (rst_ring_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_ring_sync_n)
  );

  // REGISTER RING
  logic             xfer_req;
  logic [1:0]       xfer_space;
  logic [8:0]       xfer_addr;
  logic [31:0]      xfer_data;
  logic             xfer_ack;
  logic             status_vframe;
  logic             status_azim;
  logic             status_pframe;
  logic             status_committed;

  vfb_ring u_ring (
    .clk_ring        (clk_ring),
    .rst_ring_sync_n (rst_ring_sync_n),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .ring_in_data    (ring_in_data),
    .ring_in_start   (ring_in_start),
    .ring_out_data   (ring_out_data),
    .ring_out_start  (ring_out_start),
    .xfer_req        (xfer_req),
    .xfer_space      (xfer_space),
    .xfer_addr       (xfer_addr),
    .xfer_data       (xfer_data),
    .xfer_ack        (xfer_ack),
    .status_vframe   (status_vframe),
    .status_azim     (status_azim),
    .status_pframe   (status_pframe),
    .status_committed(status_committed)
  );

  logic             copy_point;
  logic             err_vframe;
  logic             err_azim;
  logic             err_pframe;
  logic [7:0][11:0] cfg_east;
  logic [7:0][11:0] cfg_north;
  logic [7:0]       cfg_gain;
  logic             tbl_wr_valid;
  logic             tbl_wr_space;
  logic [8:0]       tbl_wr_addr;
  logic [31:0]      tbl_wr_data;
  logic             recip_wr_ready;
  logic             sincos_wr_ready;

  vfb_regs u_regs (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .xfer_req        (xfer_req),
    .xfer_space      (xfer_space),
    .xfer_addr       (xfer_addr),
    .xfer_data       (xfer_data),
    .xfer_ack        (xfer_ack),
    .copy_point      (copy_point),
    .err_vframe      (err_vframe),
    .err_azim        (err_azim),
    .err_pframe      (err_pframe),
    .cfg_east        (cfg_east),
    .cfg_north       (cfg_north),
    .cfg_gain        (cfg_gain),
    .tbl_wr_valid    (tbl_wr_valid),
    .tbl_wr_space    (tbl_wr_space),
    .tbl_wr_addr     (tbl_wr_addr),
    .tbl_wr_data     (tbl_wr_data),
    .recip_wr_ready  (recip_wr_ready),
    .sincos_wr_ready (sincos_wr_ready),
    .status_vframe   (status_vframe),
    .status_azim     (status_azim),
    .status_pframe   (status_pframe),
    .status_committed(status_committed)
  );

  // GEOMETRY AND RECIPROCAL
  logic             geo_start;
  logic [9:0]       geo_az;
  logic             geo_done;
  logic [7:0][14:0] geo_d;
  logic [7:0][14:0] geo_c;
  logic [7:0]       geo_gain;

  vfb_geometry u_geometry (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n),
    .scan_en        (scan_en),
    .start          (geo_start),
    .az             (geo_az),
    .cfg_east       (cfg_east),
    .cfg_north      (cfg_north),
    .cfg_gain       (cfg_gain),
    .tbl_wr_valid   (tbl_wr_valid),
    .tbl_wr_space   (tbl_wr_space),
    .tbl_wr_addr    (tbl_wr_addr[7:0]),
    .tbl_wr_data    (tbl_wr_data),
    .sincos_wr_ready(sincos_wr_ready),
    .geo_done       (geo_done),
    .geo_d          (geo_d),
    .geo_c          (geo_c),
    .geo_gain       (geo_gain)
  );

  logic             train_start;
  logic             advance;
  logic [15:0]      recip_value;
  logic             recip_ready;

  vfb_recip_reader u_recip (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .rst_mem_n     (rst_mem_n),
    .train_start   (train_start),
    .advance       (advance),
    .recip_value   (recip_value),
    .recip_ready   (recip_ready),
    .tbl_wr_valid  (tbl_wr_valid),
    .tbl_wr_space  (tbl_wr_space),
    .tbl_wr_addr   (tbl_wr_addr),
    .tbl_wr_data   (tbl_wr_data),
    .recip_wr_ready(recip_wr_ready)
  );

  // SEQUENCER
  logic [9:0]       train_azimuth;
  logic             param_load;
  logic [3:0]       param_sweep;
  logic [3:0]       sweep_started;
  logic [11:0]      limit;
  logic             lines_ready;
  logic             train_abort;
  logic             beat_valid;
  logic             beat_tag;
  logic             beat_end;
  logic [2:0]       beat_cell;
  logic [7:0]       beat_amplitude;
  logic [15:0]      beat_recip;

  vfb_sequencer u_sequencer (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .video_tdata   (video_tdata),
    .video_tuser   (video_tuser),
    .video_tvalid  (video_tvalid),
    .video_tlast   (video_tlast),
    .video_tready  (video_tready),
    .train_start   (train_start),
    .train_azimuth (train_azimuth),
    .copy_point    (copy_point),
    .geo_start     (geo_start),
    .geo_az        (geo_az),
    .geo_done      (geo_done),
    .advance       (advance),
    .recip_value   (recip_value),
    .recip_ready   (recip_ready),
    .param_load    (param_load),
    .param_sweep   (param_sweep),
    .sweep_started (sweep_started),
    .limit         (limit),
    .lines_ready   (lines_ready),
    .train_abort   (train_abort),
    .err_vframe    (err_vframe),
    .err_azim      (err_azim),
    .beat_valid    (beat_valid),
    .beat_tag      (beat_tag),
    .beat_end      (beat_end),
    .beat_cell     (beat_cell),
    .beat_amplitude(beat_amplitude),
    .beat_recip    (beat_recip)
  );

  // PRIOR LOADER
  logic [10:0]      release_pos;
  logic             prior_store;
  logic [13:0]      prior_position;
  logic [7:0][7:0]  prior_data;

  vfb_prior_loader u_loader (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .prior_tdata       (prior_tdata),
    .prior_tuser       (prior_tuser),
    .prior_tvalid      (prior_tvalid),
    .prior_tlast       (prior_tlast),
    .prior_tready      (prior_tready),
    .prior_restart     (prior_restart),
    .prior_restart_line(prior_restart_line),
    .restart_request   (train_start),
    .restart_azimuth   (train_azimuth),
    .sweep_started     (sweep_started),
    .release_pos       (release_pos),
    .lines_ready       (lines_ready),
    .train_abort       (train_abort),
    .err_pframe        (err_pframe),
    .beat_store        (prior_store),
    .beat_position     (prior_position),
    .beat_data         (prior_data)
  );

  // BEAT BROADCAST AT S2
  // One copy per pair of lanes, placed with the pair, so each register drives two
  // lanes and two banks.
  logic [PAIRS-1:0]       pair_valid;
  logic [PAIRS-1:0]       pair_tag;
  logic [PAIRS-1:0]       pair_end;
  logic [PAIRS-1:0][2:0]  pair_cell;
  logic [PAIRS-1:0][7:0]  pair_amplitude;
  logic [PAIRS-1:0][15:0] pair_recip;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        pair_valid[p] <= 1'b0;
      end else begin
        pair_valid[p] <= beat_valid;
      end
    end

    always_ff @(posedge clk) begin
      pair_tag[p] <= beat_tag;
      pair_end[p] <= beat_end;
      pair_cell[p] <= beat_cell;
      pair_amplitude[p] <= beat_amplitude;
      pair_recip[p] <= beat_recip;
    end
  end

  // HYPOTHESES
  logic [HYPOTHESES-1:0][11:0] bank_limit;
  logic [HYPOTHESES-1:0][10:0] bank_release;
  logic [HYPOTHESES-1:0]       lane_valid;
  logic [HYPOTHESES-1:0][7:0]  lane_y;

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hyp
    logic [1:0][7:0] sample_a;
    logic [1:0][7:0] sample_b;
    logic            c_positive;

    assign c_positive = ~geo_c[h][14] & (geo_c[h] != 15'd0);

    vfb_bank u_bank (
      .clk           (clk),
      .rst_core_n    (rst_core_n),
      .rst_mem_n     (rst_mem_n),
      .scan_en       (scan_en),
      .flush         (train_start),
      .param_load    (param_load),
      .param_sweep   (param_sweep),
      .param_d       (geo_d[h]),
      .param_positive(c_positive),
      .beat_valid    (pair_valid[h / 2]),
      .beat_tag      (pair_tag[h / 2]),
      .beat_end      (pair_end[h / 2]),
      .beat_cell     (pair_cell[h / 2]),
      .prior_store   (prior_store),
      .prior_position(prior_position),
      .prior_byte    (prior_data[h]),
      .sample_a      (sample_a),
      .sample_b      (sample_b),
      .limit         (bank_limit[h]),
      .release_pos   (bank_release[h])
    );

    vfb_lane u_lane (
      .clk           (clk),
      .rst_core_n    (rst_core_n),
      .scan_en       (scan_en),
      .param_load    (param_load),
      .param_sweep   (param_sweep),
      .param_d       (geo_d[h]),
      .param_c       (geo_c[h]),
      .param_gain    (geo_gain),
      .beat_valid    (pair_valid[h / 2]),
      .beat_tag      (pair_tag[h / 2]),
      .beat_amplitude(pair_amplitude[h / 2]),
      .beat_recip    (pair_recip[h / 2]),
      .sample_a      (sample_a),
      .sample_b      (sample_b),
      .y_valid       (lane_valid[h]),
      .y             (lane_y[h])
    );
  end

  // BANK REPORTS
  // Lowest limit and release over the banks, in two register stages. Positions are
  // compared modulo their range, and a train start resets both to the empty train.
  logic [PAIRS-1:0][11:0] pair_limit;
  logic [PAIRS-1:0][10:0] pair_release;
  logic [11:0]            limit_next;
  logic [10:0]            release_next;

  function automatic logic [11:0] limit_min(input logic [11:0] first, input logic [11:0] second);
    logic [11:0] difference;
    difference = second - first;
    return difference[11] ? second : first;
  endfunction

  function automatic logic [10:0] release_min(input logic [10:0] first, input logic [10:0] second);
    logic [10:0] difference;
    difference = second - first;
    return difference[10] ? second : first;
  endfunction

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pair_limit <= {PAIRS{12'd1023}};
      pair_release <= '0;
    end else if (train_start) begin
      pair_limit <= {PAIRS{12'd1023}};
      pair_release <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_limit[p] <= limit_min(bank_limit[2 * p], bank_limit[2 * p + 1]);
        pair_release[p] <= release_min(bank_release[2 * p], bank_release[2 * p + 1]);
      end
    end
  end

  assign limit_next = limit_min(limit_min(pair_limit[0], pair_limit[1]), limit_min(pair_limit[2], pair_limit[3]));
  assign release_next = release_min(release_min(pair_release[0], pair_release[1]), release_min(pair_release[2], pair_release[3]));

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      limit <= 12'd1023;
      release_pos <= 11'd0;
    end else if (train_start) begin
      limit <= 12'd1023;
      release_pos <= 11'd0;
    end else begin
      limit <= limit_next;
      release_pos <= release_next;
    end
  end

  // REDUCER
  // Cell 1023 is marked beside the lanes, which carry only their own valid bits.
  logic [9:3] last_delay;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      last_delay <= '0;
    end else begin
      last_delay <= {last_delay[8:3], pair_valid[0] & pair_end[0]};
    end
  end

  vfb_reducer u_reducer (
    .clk       (clk),
    .rst_core_n(rst_core_n),
    .lane_valid(lane_valid[0]),
    .lane_last (last_delay[9]),
    .lane_y    (lane_y),
    .rec_tdata (rec_tdata),
    .rec_tvalid(rec_tvalid),
    .rec_tlast (rec_tlast),
    .det_tdata (det_tdata),
    .det_tvalid(det_tvalid),
    .det_tlast (det_tlast)
  );

  // CHECKS
  lanes_supported : assert property (@(posedge clk) LANES == HYPOTHESES);

  lanes_in_step : assert property (@(posedge clk) disable iff (!rst_core_n)
    (lane_valid == {HYPOTHESES{1'b0}}) || (lane_valid == {HYPOTHESES{1'b1}}));

endmodule
