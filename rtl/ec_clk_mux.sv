// Glitch-free mux between the two converter clocks.
module ec_clk_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic select,      // 0 clk_a, 1 clk_b
  output logic clk_out,
  output logic enable_a,
  output logic enable_b
);

  // SIDE A
  logic rst_a_n;
  logic select_seen_a;      // select as seen on clk_a
  logic other_on_a;         // enable_b as seen on clk_a

  ec_reset_sync u_reset_a (
    .clk        (clk_a),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_a_n)
  );

  // The synchronizers have no reset and run whenever their clock does, so
  // they hold real values by the time a late-starting side leaves reset.
  ec_sync u_select_a (
    .clk   (clk_a),
    .rst_n (1'b1),
    .d     (select),
    .q     (select_seen_a)
  );

  ec_sync u_feedback_a (
    .clk   (clk_a),
    .rst_n (1'b1),
    .d     (enable_b),
    .q     (other_on_a)
  );

  always_ff @(negedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      enable_a <= 1'b0;
    end else begin
      enable_a <= !select_seen_a && !other_on_a;
    end
  end

  // SIDE B
  logic rst_b_n;
  logic select_seen_b;
  logic other_on_b;

  ec_reset_sync u_reset_b (
    .clk        (clk_b),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_b_n)
  );

  ec_sync u_select_b (
    .clk   (clk_b),
    .rst_n (1'b1),
    .d     (select),
    .q     (select_seen_b)
  );

  ec_sync u_feedback_b (
    .clk   (clk_b),
    .rst_n (1'b1),
    .d     (enable_a),
    .q     (other_on_b)
  );

  always_ff @(negedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      enable_b <= 1'b0;
    end else begin
      enable_b <= select_seen_b && !other_on_b;
    end
  end

  // GATES
  // The enables change only on their own clock's falling edge, so each AND
  // opens and closes while its clock is low.
  logic gclk_a;
  logic gclk_b;

  sg13g2_and2_1 u_gate_a (
    .A (clk_a),
    .B (enable_a),
    .X (gclk_a)
  );

  sg13g2_and2_1 u_gate_b (
    .A (clk_b),
    .B (enable_b),
    .X (gclk_b)
  );

  sg13g2_or2_1 u_or (
    .A (gclk_a),
    .B (gclk_b),
    .X (clk_out)
  );

endmodule
