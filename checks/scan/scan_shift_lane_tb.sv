// Scan shift through the lane's own chain on its routed netlist.
`timescale 1ns / 1ps

module scan_shift_lane_tb;

  logic scan_clk;
  logic scan_in;
  logic scan_out;

  ec_lane dut (
    .clk          (scan_clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .command      ('0),
    .operand_bus  ('0),
    .result       (),
    .result_valid ()
  );

  scan_shift_checker #(
    .CHAINS (1),
    .CYCLES (1024)
  ) u_checker (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
