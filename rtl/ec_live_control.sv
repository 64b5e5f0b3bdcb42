// Bulk distance, freeze and settling state of the live path.
module ec_live_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ec_enable,
  input  logic       commit,
  input  logic [7:0] commit_b,
  input  logic       bulk_wr,
  input  logic [7:0] bulk_b,
  input  logic [2:0] bulk_s,
  input  logic       mode_change,
  output logic [7:0] distance,        // b
  output logic       frozen,
  output logic       active,          // estimate applied this cycle
  output logic       quiet,           // no LMS or tracker step this cycle
  output logic       load,
  output logic [2:0] load_offset
);

  // Errors still carry samples read at the old distance for 20 cycles after
  // a load (mu is 0 meanwhile, and s is at most 4), so the LMS and tracker
  // wait that long.
  localparam logic [4:0] HOLD_CYCLES = 5'd20;

  logic [4:0] hold;
  logic [7:0] load_distance;

  assign load = commit | bulk_wr;
  assign load_distance = commit ? commit_b : bulk_b;
  assign load_offset = commit ? 3'd2 : (bulk_s > 3'd4) ? 3'd4 : bulk_s;
  assign active = ec_enable & ~frozen & ~mode_change;
  assign quiet = frozen | mode_change | load | (hold != 5'd0) | ~ec_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= 8'd1;
      frozen <= 1'b0;
      hold <= 5'd0;
    end else begin
      if (load) begin
        distance <= (load_distance == 8'd0) ? 8'd1 : load_distance;
        hold <= HOLD_CYCLES;
      end else if (hold != 5'd0) begin
        hold <= hold - 5'd1;
      end
      if (mode_change) begin
        frozen <= 1'b1;
      end else if (commit) begin
        frozen <= 1'b0;
      end
    end
  end

endmodule
