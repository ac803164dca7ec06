// Shifts a pseudo-random pattern through every scan chain of the netlist and compares each output with its input.
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA_CYCLES = 400;

  logic        clk = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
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

  // Both clocks shift at 25 MHz in phase, so every chain sees the same edges.
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) clk_ring = ~clk_ring;

  int length [CHAINS];
  bit invert [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  bit driven [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  function automatic bit next_bit(int k);
    lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
    return lfsr[k][0];
  endfunction

  initial begin
    int cycles;
    int total_mismatches;
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $display("SCAN FAIL: no +length%0d", k);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) invert[k] = 1'b0;
      lfsr[k] = 32'h1234_5678 ^ (32'(k + 1) * 32'h9e37_79b9);
      mismatches[k] = 0;
      compared[k] = 0;
      if (length[k] + EXTRA_CYCLES > cycles) cycles = length[k] + EXTRA_CYCLES;
    end

    // SHIFT
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4);
      for (int k = 0; k < CHAINS; k++) begin
        driven[k].push_back(next_bit(k));
        scan_in[k] = driven[k][cycle];
      end
      #(PERIOD_NS * 3 / 4 - 1.0);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (driven[k][cycle - length[k]] ^ invert[k])) begin
            if (mismatches[k] < 5)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k],
                       driven[k][cycle - length[k]] ^ invert[k]);
            mismatches[k]++;
          end
        end
      end
    end

    // RESULT
    total_mismatches = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: delay %0d cycles, %0d bits compared, %0d mismatches", k, length[k], compared[k],
               mismatches[k]);
      total_mismatches += mismatches[k];
    end
    if (total_mismatches == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d mismatches", total_mismatches);
    $finish;
  end

endmodule
