// Reset synchronizer with a two-flop release, held inactive in scan mode.
module ec_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1   // 0: the reset also asserts through the two flops
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  if (ASYNC_ASSERT) begin : g_async
    logic clear_n;

    assign clear_n = rst_n | scan_mode;

    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_n};
    end
  end

  assign rst_sync_n = stage[1] | scan_mode;

endmodule
