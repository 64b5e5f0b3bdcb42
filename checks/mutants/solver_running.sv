module ec_solver_running_check (
  input logic clk,
  input logic rst_n,
  input logic numerator_valid,
  input logic quotient_valid,
  input logic running
);

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (rst_n) begin
      assert (running || !(numerator_valid || quotient_valid));
    end
  end

endmodule

bind ec_solver ec_solver_running_check u_running_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .numerator_valid (numerator_valid),
  .quotient_valid  (quotient_valid),
  .running         (running)
);
