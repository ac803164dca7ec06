// Four-state run with every input driven and the SRAMs left unwritten, checking that no control output is unknown.
`timescale 1ns/1ps
module xprop_tb;

  localparam real CORE_PERIOD_NS = 8.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam int CORE_RESET_CYCLES = 8;   // minimum rst_n length
  localparam int RING_RESET_CYCLES = 4;   // minimum rst_ring_n length

  logic        clk = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_start = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_start;
  logic [7:0]  video_tdata = 8'd0;
  logic [9:0]  video_tuser = 10'd0;
  logic        video_tvalid = 1'b0;
  logic        video_tready;
  logic        video_tlast = 1'b0;
  logic [63:0] prior_tdata = 64'd0;
  logic        prior_tuser = 1'b0;
  logic        prior_tvalid = 1'b0;
  logic        prior_tready;
  logic        prior_tlast = 1'b0;
  logic        prior_restart;
  logic [9:0]  prior_restart_line;
  logic [63:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tlast;
  logic [15:0] det_tdata;
  logic        det_tvalid;
  logic        det_tlast;

  vfb dut (
    .clk                (clk),
    .clk_ring           (clk_ring),
    .rst_n              (rst_n),
    .rst_ring_n         (rst_ring_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .ring_in_data       (ring_in_data),
    .ring_in_start      (ring_in_start),
    .ring_out_data      (ring_out_data),
    .ring_out_start     (ring_out_start),
    .video_tdata        (video_tdata),
    .video_tuser        (video_tuser),
    .video_tvalid       (video_tvalid),
    .video_tready       (video_tready),
    .video_tlast        (video_tlast),
    .prior_tdata        (prior_tdata),
    .prior_tuser        (prior_tuser),
    .prior_tvalid       (prior_tvalid),
    .prior_tready       (prior_tready),
    .prior_tlast        (prior_tlast),
    .prior_restart      (prior_restart),
    .prior_restart_line (prior_restart_line),
    .rec_tdata          (rec_tdata),
    .rec_tvalid         (rec_tvalid),
    .rec_tlast          (rec_tlast),
    .det_tdata          (det_tdata),
    .det_tvalid         (det_tvalid),
    .det_tlast          (det_tlast)
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) clk_ring = ~clk_ring;
  end

  logic [31:0] random_state = 32'h2545_f491;
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // VIDEO SOURCE
  // Sweeps of consecutive azimuths, offered with a bubble now and then, once the tables are loaded.
  bit streams_on = 1'b0;
  logic [9:0]  video_azimuth = 10'd517;
  logic [10:0] video_cell = 11'd0;
  always @(posedge clk) begin
    if (video_tvalid && video_tready) begin
      if (video_cell == 11'd1023) begin
        video_cell <= 11'd0;
        video_azimuth <= video_azimuth + 10'd1;
      end else begin
        video_cell <= video_cell + 11'd1;
      end
    end
    if (!video_tvalid || video_tready) begin
      video_tvalid <= streams_on && (random32() % 16) != 0;
      video_tdata <= random32();
    end
  end
  always_comb begin
    video_tuser = video_azimuth;
    video_tlast = video_cell == 11'd1023;
  end

  // MAP STORE
  // Lines follow one another from the line that the last restart asked for.
  logic [9:0]  prior_line = 10'd0;
  logic [10:0] prior_cell = 11'd0;
  logic        restart_answered = 1'b0;
  logic        first_beat = 1'b0;
  always @(posedge clk) begin
    logic [9:0]  next_line;
    logic [10:0] next_cell;
    logic        next_first;
    next_line = prior_line;
    next_cell = prior_cell;
    next_first = first_beat;
    if (prior_tvalid && prior_tready) begin
      next_first = 1'b0;
      if (next_cell == 11'd1023) begin
        next_cell = 11'd0;
        next_line = next_line + 10'd1;
      end else begin
        next_cell = next_cell + 11'd1;
      end
    end
    if (prior_restart === 1'b1 && !restart_answered) begin
      next_line = prior_restart_line;
      next_cell = 11'd0;
      next_first = 1'b1;
      restart_answered <= 1'b1;
    end else if (prior_restart !== 1'b1) begin
      restart_answered <= 1'b0;
    end
    prior_line <= next_line;
    prior_cell <= next_cell;
    first_beat <= next_first;
    prior_tvalid <= streams_on;
    prior_tuser <= next_first;
    prior_tlast <= next_cell == 11'd1023;
    if (!prior_tvalid || prior_tready) prior_tdata <= {random32(), random32()};
  end

  // RING MASTER
  int table_failures = 0;

  task automatic ring_frame(input logic [7:0] bytes [8]);
    for (int k = 0; k < 8; k++) begin
      @(negedge clk_ring);
      ring_in_start = k == 0;
      ring_in_data = bytes[k];
    end
    @(negedge clk_ring);
    ring_in_start = 1'b0;
    ring_in_data = 8'd0;
  endtask

  task automatic ring_write(input logic [1:0] space, input logic [11:0] address, input logic [31:0] data);
    logic [7:0] bytes [8];
    bytes = '{8'h00, {2'd1, space, address[11:8]}, address[7:0], data[31:24], data[23:16], data[15:8], data[7:0],
              8'h00};
    ring_frame(bytes);
  endtask

  task automatic ring_read_status();
    logic [7:0] bytes [8];
    bytes = '{8'h00, {2'd2, 2'd0, 4'd0}, 8'd16, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_frame(bytes);
  endtask

  // The returned byte 0 of each frame shows whether the node took it.
  bit returned_ack [$];
  always @(posedge clk_ring) begin
    if (ring_out_start === 1'b1) returned_ack.push_back(ring_out_data[7] === 1'b1);
  end

  // Each table entry is sent again until it is acknowledged, since the node refuses a write while the crossing is
  // busy.
  task automatic load_table(input logic [1:0] space, input logic [31:0] entries [$]);
    int pending [$];
    int sent [$];
    for (int k = 0; k < entries.size(); k++) pending.push_back(k);
    for (int round = 0; round < 6 && pending.size() != 0; round++) begin
      sent = pending;
      pending.delete();
      returned_ack.delete();
      foreach (sent[k]) ring_write(space, 12'(sent[k]), entries[sent[k]]);
      repeat (12) @(posedge clk_ring);
      foreach (sent[k]) begin
        if (k >= returned_ack.size() || !returned_ack[k]) pending.push_back(sent[k]);
      end
    end
    if (pending.size() != 0) begin
      $display("table %0d: %0d entries were never acknowledged", space, pending.size());
      table_failures++;
    end
  endtask

  task automatic load_tables();
    logic [31:0] sine_cosine [$];
    logic [31:0] reciprocal [$];
    real angle;
    real value [2];
    int fixed [2];
    for (int i = 0; i < 256; i++) begin
      angle = 2.0 * 3.14159265358979 * i / 1024.0;
      fixed[0] = int'($floor($sin(angle) * 16384.0 + 0.5));
      fixed[1] = int'($floor($cos(angle) * 16384.0 + 0.5));
      sine_cosine.push_back({fixed[1][15:0], fixed[0][15:0]});
    end
    for (int k = 0; k < 512; k++) begin
      for (int half = 0; half < 2; half++) begin
        value[half] = 2 * k + half == 0 ? 65535.0 : 1024.0 * 1024.0 / (2.0 * 3.14159265358979 * (2 * k + half));
        fixed[half] = value[half] > 65535.0 ? 65535 : int'($floor(value[half] + 0.5));
      end
      reciprocal.push_back({fixed[1][15:0], fixed[0][15:0]});
    end
    load_table(2'd2, sine_cosine);
    load_table(2'd1, reciprocal);
  endtask

  task automatic ring_traffic();
    for (int h = 0; h < 8; h++) ring_write(2'd0, 12'(h), random32());
    ring_write(2'd0, 12'd8, 32'h0000_0040);
    ring_write(2'd0, 12'd9, 32'h0);
    ring_read_status();
    ring_write(2'd0, 12'd16, 32'h7);
    ring_read_status();
  endtask

  // MONITORS
  // A domain is checked from the clock edge after its reset ends (the third rising edge after the input rises)
  // until its reset is asserted again.
  int core_edges_since_release = 0;
  int ring_edges_since_release = 0;
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_edges_since_release <= 0;
      core_armed <= 1'b0;
    end else begin
      core_edges_since_release <= core_edges_since_release + 1;
      if (core_edges_since_release == 2) core_armed <= 1'b1;
    end
  end
  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_edges_since_release <= 0;
      ring_armed <= 1'b0;
    end else begin
      ring_edges_since_release <= ring_edges_since_release + 1;
      if (ring_edges_since_release == 2) ring_armed <= 1'b1;
    end
  end

  localparam int CORE_OUTPUTS = 14;
  localparam int RING_OUTPUTS = 2;
  string core_names [CORE_OUTPUTS] = '{"video_tready", "prior_tready", "prior_restart", "rec_tvalid", "rec_tlast",
                                       "det_tvalid", "det_tlast", "scan_out[1]", "scan_out[2]", "scan_out[3]",
                                       "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  string ring_names [RING_OUTPUTS] = '{"ring_out_start", "scan_out[0]"};
  int core_unknown [CORE_OUTPUTS];
  int ring_unknown [RING_OUTPUTS];
  realtime core_first [CORE_OUTPUTS];
  realtime ring_first [RING_OUTPUTS];
  int core_samples = 0;
  int ring_samples = 0;
  int records = 0;
  int records_in_phase = 0;

  function automatic logic [CORE_OUTPUTS-1:0] core_outputs();
    return {scan_out[7:1], det_tlast, det_tvalid, rec_tlast, rec_tvalid, prior_restart, prior_tready, video_tready};
  endfunction

  task automatic sample_core();
    logic [CORE_OUTPUTS-1:0] values;
    if (!core_armed || !rst_n) return;
    core_samples++;
    values = core_outputs();
    for (int k = 0; k < CORE_OUTPUTS; k++) begin
      if ($isunknown(values[k])) begin
        if (core_unknown[k] == 0) core_first[k] = $realtime;
        core_unknown[k]++;
      end
    end
  endtask

  task automatic sample_ring();
    logic [RING_OUTPUTS-1:0] values;
    if (!ring_armed || !rst_ring_n) return;
    ring_samples++;
    values = {scan_out[0], ring_out_start};
    for (int k = 0; k < RING_OUTPUTS; k++) begin
      if ($isunknown(values[k])) begin
        if (ring_unknown[k] == 0) ring_first[k] = $realtime;
        ring_unknown[k]++;
      end
    end
  endtask

  always @(posedge clk) begin
    sample_core();
    if (core_armed && rec_tvalid === 1'b1) begin
      records++;
      records_in_phase++;
    end
  end
  always @(negedge clk) sample_core();
  always @(posedge clk_ring) sample_ring();
  always @(negedge clk_ring) sample_ring();

  // SEQUENCE
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic phase_end(string name);
    $display("%t: %s: %0d records", $realtime, name, records_in_phase);
    records_in_phase = 0;
  endtask

  initial begin
    int unknown_outputs;
    $timeformat(-9, 1, " ns", 10);
    for (int k = 0; k < CORE_OUTPUTS; k++) core_unknown[k] = 0;
    for (int k = 0; k < RING_OUTPUTS; k++) ring_unknown[k] = 0;

    // Both resets from power-up at their minimum lengths
    fork
      begin
        wait_core(CORE_RESET_CYCLES);
        #1.3 rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        #2.1 rst_ring_n = 1'b1;
      end
    join
    if ($test$plusargs("tables=unwritten")) begin
      $display("the tables are left unwritten");
    end else begin
      load_tables();
      phase_end("table load");
    end
    streams_on = 1'b1;
    fork
      ring_traffic();
      wait_core(6000);
    join
    phase_end("power-up and first train");

    // Core reset alone in mid-traffic
    #3.7 rst_n = 1'b0;
    wait_core(CORE_RESET_CYCLES);
    #0.9 rst_n = 1'b1;
    fork
      ring_traffic();
      wait_core(6000);
    join
    phase_end("core reset alone");

    // Ring reset alone, in the middle of a frame
    fork
      ring_traffic();
      begin
        repeat (20) @(posedge clk_ring);
        #11.0 rst_ring_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        #5.0 rst_ring_n = 1'b1;
      end
    join
    ring_traffic();
    wait_core(500);
    phase_end("ring reset alone");

    // Both resets together
    #2.2 rst_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    #1.0 rst_n = 1'b1;
    rst_ring_n = 1'b1;
    fork
      ring_traffic();
      wait_core(6000);
    join
    phase_end("both resets");

    // RESULT
    unknown_outputs = 0;
    for (int k = 0; k < CORE_OUTPUTS; k++) begin
      if (core_unknown[k] != 0) begin
        $display("%s unknown in %0d of %0d samples, first at %t", core_names[k], core_unknown[k], core_samples,
                 core_first[k]);
        unknown_outputs++;
      end
    end
    for (int k = 0; k < RING_OUTPUTS; k++) begin
      if (ring_unknown[k] != 0) begin
        $display("%s unknown in %0d of %0d samples, first at %t", ring_names[k], ring_unknown[k], ring_samples,
                 ring_first[k]);
        unknown_outputs++;
      end
    end
    if (records == 0) $display("no record was produced, so the record outputs were not exercised");
    $display("%0d clk and %0d clk_ring samples, %0d records", core_samples, ring_samples, records);
    if (unknown_outputs == 0 && records != 0 && table_failures == 0)
      $display("XPROP PASS: %0d control outputs known", CORE_OUTPUTS + RING_OUTPUTS);
    else
      $display("XPROP FAIL: %0d of %0d control outputs unknown", unknown_outputs, CORE_OUTPUTS + RING_OUTPUTS);
    $finish;
  end

endmodule
