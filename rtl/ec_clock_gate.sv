// Latch-based clock gate built on the kit's integrated gating cell.
module ec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en, opens the gate during shift
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
