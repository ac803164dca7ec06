// Counts the sign changes of c between consecutive sweeps of one window bank, for simulation only.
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
  input logic       side_positive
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

  initial begin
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
    $display("SIDE_SIGN %m loads %0d sign_changes %0d to_positive %0d side_armed_positive %0d side_armed_other %0d side_armed_changes %0d",
      loads, load_changes, load_rises, armed_positive, armed_other, armed_changes);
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
  .side_positive (param_side_low[role_tag[SIDE]])
);
