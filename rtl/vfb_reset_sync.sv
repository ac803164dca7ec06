// Reset synchronizer with a two-stage release and a scan bypass.
module vfb_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0  // assertion also passes through both stages
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // The memory copy has no asynchronous clear, so an SRAM enable register never
  // drops inside the hold window of the edge that is writing.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_in_n};
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end
  end

  // In scan mode the tester drives the reset directly
  assign rst_out_n = scan_mode ? rst_in_n : stage[1];

endmodule
