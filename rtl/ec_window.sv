// Eight-sample window behind the delay line and the 4-of-8 select at offset s.
module ec_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] newest_i,
  input  logic [11:0] newest_q,
  input  logic        newest_ok,
  input  logic [4:0]  select,         // s, one-hot
  output logic [3:0][11:0] pick_i,   // pick[0] newest of the four
  output logic [3:0][11:0] pick_q
);

  logic [7:0][11:0] tap_i;
  logic [7:0][11:0] tap_q;
  logic [7:1][11:0] older_i;
  logic [7:1][11:0] older_q;

  // MASK AND SHIFT
  assign tap_i[0] = newest_ok ? newest_i : 12'd0;
  assign tap_q[0] = newest_ok ? newest_q : 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 1; j < 8; j++) begin
        older_i[j] <= 12'd0;
        older_q[j] <= 12'd0;
      end
    end else begin
      older_i[1] <= tap_i[0];
      older_q[1] <= tap_q[0];
      for (int j = 2; j < 8; j++) begin
        older_i[j] <= older_i[j-1];
        older_q[j] <= older_q[j-1];
      end
    end
  end

  for (genvar j = 1; j < 8; j++) begin : g_tap
    assign tap_i[j] = older_i[j];
    assign tap_q[j] = older_q[j];
  end

  // SELECT
  // The offset arrives one-hot from the tracker, so the select is one level
  // of AND-OR ahead of the coefficient adders.
  for (genvar k = 0; k < 4; k++) begin : g_pick
    always_comb begin
      pick_i[k] = '0;
      pick_q[k] = '0;
      for (int s = 0; s < 5; s++) begin
        pick_i[k] = pick_i[k] | (tap_i[k+s] & {12{select[s]}});
        pick_q[k] = pick_q[k] | (tap_q[k+s] & {12{select[s]}});
      end
    end
  end

endmodule
