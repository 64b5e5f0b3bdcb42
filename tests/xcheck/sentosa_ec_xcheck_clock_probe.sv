// Watches the clock mux for unknown enables once rst_n has acted.
`timescale 1ns / 1ps

module sentosa_ec_xcheck_clock_probe (
  input logic rst_n,
  input logic enable_a,
  input logic enable_b,
  input logic clk_out
);

  // An unknown enable gives an unknown core clock. Registers in RTL take a
  // 0-to-X clock change as a rising edge and load known values, so the
  // outputs alone would not show it there.
  bit armed = 1'b0;

  always @(negedge rst_n) begin
    armed = 1'b1;
  end

  always @(enable_a or enable_b or clk_out or rst_n) begin
    if (armed && rst_n === 1'b1) begin
      if ($isunknown(enable_a)) sentosa_ec_xcheck_tb.report_unknown("clock mux enable_a", 32'(enable_a));
      if ($isunknown(enable_b)) sentosa_ec_xcheck_tb.report_unknown("clock mux enable_b", 32'(enable_b));
      if ($isunknown(clk_out)) sentosa_ec_xcheck_tb.report_unknown("clock mux output", 32'(clk_out));
    end
  end

endmodule

bind ec_clk_mux sentosa_ec_xcheck_clock_probe u_xcheck_probe (
  .rst_n    (rst_n),
  .enable_a (enable_a),
  .enable_b (enable_b),
  .clk_out  (clk_out)
);
