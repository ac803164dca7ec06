// Counts the sign changes of c between consecutive sweeps of one window bank and the flushes after a side fetch.
module side_sign_monitor (
  input logic       clk,
  input logic       rst_core_n,
  input logic       flush,
  input logic       param_load,
  input logic [3:0] param_sweep,
  input logic       param_positive,
  input logic       side_armed,
  input logic       side_params,
  input logic [3:0] side_sweep,
  input logic       side_positive,
  input logic       side_fetch,
  input logic       side_push
);

  // PARAMETER LOADS
  // A load for the sweep after the last one loaded is compared with that load. Any other load
  // only takes its place.
  int         loads;
  int         load_changes;
  int         load_rises;                  // from c <= 0 to c > 0
  logic       load_known;
  logic [3:0] load_sweep;
  logic       load_positive;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load_known <= 1'b0;
    end else if (flush) begin
      load_known <= 1'b0;
    end else if (param_load) begin
      loads <= loads + 1;
      if (load_known && param_sweep == load_sweep + 4'd1 && param_positive != load_positive) begin
        load_changes <= load_changes + 1;
        load_rises <= load_rises + int'(param_positive);
      end
      load_known <= 1'b1;
      load_sweep <= param_sweep;
      load_positive <= param_positive;
    end
  end

  // SIDE ROLE ARMING
  // The side role arms when its sweep's set is valid, as in the bank's role update. Its line is
  // a-1 with c > 0 and a+1 otherwise.
  int         armed_positive;
  int         armed_other;
  int         armed_changes;
  logic       arm_known;
  logic [3:0] arm_sweep;
  logic       arm_positive;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      arm_known <= 1'b0;
    end else if (flush) begin
      arm_known <= 1'b0;
    end else if (!side_armed && side_params) begin
      if (side_positive) begin
        armed_positive <= armed_positive + 1;
      end else begin
        armed_other <= armed_other + 1;
      end
      if (arm_known && side_sweep == arm_sweep + 4'd1 && side_positive != arm_positive) begin
        armed_changes <= armed_changes + 1;
      end
      arm_known <= 1'b1;
      arm_sweep <= side_sweep;
      arm_positive <= side_positive;
    end
  end

  // FLUSHES AFTER A SIDE FETCH
  // A side fetch is a cycle in which the port schedule grants the side role a word, zero words
  // included. The flush clears fetch_valid but not fetch_side, so a flush one or two cycles later
  // meets that word in the fetch pipeline.
  int         flush_after_fetch_1;
  int         flush_after_fetch_2;
  logic [2:1] fetch_before;                // side fetch one and two cycles ago
  logic [3:1] fetch_kept;                  // the same, up to three cycles, unless flushed

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fetch_before <= 2'b00;
      fetch_kept <= 3'b000;
    end else begin
      if (flush && fetch_before[1]) begin
        flush_after_fetch_1 <= flush_after_fetch_1 + 1;
      end
      if (flush && fetch_before[2]) begin
        flush_after_fetch_2 <= flush_after_fetch_2 + 1;
      end
      fetch_before <= {fetch_before[1], side_fetch};
      fetch_kept <= {fetch_kept[2:1] & {2{~flush}}, side_fetch};
    end
  end

  // Every push into the side queue carries the word of a side fetch three cycles before, with no
  // flush in between.
  side_push_fetched : assert property (@(posedge clk) disable iff (!rst_core_n)
    side_push |-> fetch_kept[3]);

  initial begin
    flush_after_fetch_1 = 0;
    flush_after_fetch_2 = 0;
    loads = 0;
    load_changes = 0;
    load_rises = 0;
    armed_positive = 0;
    armed_other = 0;
    armed_changes = 0;
  end

  // REPORT
  // One line a bank, named by the bank's instance path.
  final begin
    $display("SIDE_SIGN %m loads %0d sign_changes %0d to_positive %0d side_armed_positive %0d side_armed_other %0d side_armed_changes %0d flush_after_side_fetch_1 %0d flush_after_side_fetch_2 %0d",
      loads, load_changes, load_rises, armed_positive, armed_other, armed_changes, flush_after_fetch_1,
      flush_after_fetch_2);
  end

endmodule

bind vfb_bank side_sign_monitor u_side_sign_monitor (
  .clk           (clk),
  .rst_core_n    (rst_core_n),
  .flush         (flush),
  .param_load    (param_load),
  .param_sweep   (param_sweep),
  .param_positive(param_positive),
  .side_armed    (role_armed[SIDE]),
  .side_params   (role_params[SIDE]),
  .side_sweep    (role_sweep[SIDE]),
  .side_positive (param_side_low[role_tag[SIDE]]),
  .side_fetch    (grant[SIDE]),
  .side_push     (push[SIDE])
);
