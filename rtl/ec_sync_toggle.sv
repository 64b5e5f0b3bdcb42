// Toggle synchronizer that carries one-cycle events into another clock domain.
module ec_sync_toggle #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic src_clk,
  input  logic src_rst_n,   // asynchronous
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,   // synchronous
  output logic dst_pulse
);

  // SOURCE
  // After each toggle the level is held for HOLD_CYCLES, so the far side
  // samples every level. Events that arrive meanwhile merge into one toggle.
  logic                           toggle;
  logic                           pending;
  logic [$clog2(HOLD_CYCLES)-1:0] hold;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      toggle  <= 1'b0;
      pending <= 1'b0;
      hold    <= '0;
    end else if (hold != 0) begin
      hold <= hold - 1'b1;
      if (src_pulse) begin
        pending <= 1'b1;
      end
    end else if (src_pulse || pending) begin
      toggle  <= !toggle;
      pending <= 1'b0;
      hold    <= $bits(hold)'(HOLD_CYCLES - 1);
    end
  end

  // DESTINATION
  logic toggle_seen;
  logic toggle_last;

  ec_sync u_sync (
    .clk   (dst_clk),
    .rst_n (1'b1),
    .d     (toggle),
    .q     (toggle_seen)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
    end
  end

  assign dst_pulse = toggle_seen ^ toggle_last;

endmodule
