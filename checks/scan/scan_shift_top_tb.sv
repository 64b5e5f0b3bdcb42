// Scan shift through every chain of the routed top, with the lanes' routed netlist inside.
`timescale 1ns / 1ps

module scan_shift_top_tb;

  logic       scan_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       resets_n;

  // RESETS
  // With +resets_held, rst_n and presetn stay low through the whole shift, so every chain shifts
  // only if scan_mode overrides both.
  initial begin
    resets_n = $test$plusargs("resets_held") ? 1'b0 : 1'b1;
    $display("rst_n and presetn %s", resets_n ? "high" : "held low");
  end

  // The functional clocks stay low, so only scan_clk reaches the registers through the test muxes.
  sentosa_ec dut (
    .clk_a        (1'b0),
    .clk_b        (1'b0),
    .cv_ref_i     ('0),
    .cv_ref_q     ('0),
    .cv_ref_valid (1'b0),
    .cv_rx_i      ('0),
    .cv_rx_q      ('0),
    .cv_rx_valid  (1'b0),
    .cv_out_i     (),
    .cv_out_q     (),
    .cv_out_valid (),
    .pclk         (1'b0),
    .presetn      (resets_n),
    .rst_n        (resets_n),
    .paddr        ('0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       ('0),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .irq          (),
    .scan_clk     (scan_clk),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_checker #(
    .CHAINS (8),
    .CYCLES (2048)
  ) u_checker (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
