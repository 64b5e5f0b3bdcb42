// Tap registers and the round-robin LMS update, one tap per cycle.
module ec_lms (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [4:2][15:0]  older_i,      // interpolated samples 2 to 4 cycles old, 2^-14
  input  logic [4:2][15:0]  older_q,
  input  logic [15:0]       q_i,          // cubic regressor, 2^-13
  input  logic [15:0]       q_q,
  input  logic [13:0]       error_i,      // output register
  input  logic [13:0]       error_q,
  input  logic              error_valid,
  input  logic              error_active,
  input  logic              lms_enable,
  input  logic [3:0]        lms_shift,
  input  logic              quiet,        // no adaptation this cycle
  input  logic              tap_wr,
  input  logic [2:0]        tap_wr_index,
  input  logic [17:0]       tap_wr_data,
  input  logic              commit,
  input  logic [71:0]       commit_w_i,
  input  logic [71:0]       commit_w_q,
  output logic [71:0]       tap_i,
  output logic [71:0]       tap_q
);

  // REGRESSOR SELECT AND ALIGNMENT
  // The regressor of the tap in turn is picked where its error is three
  // cycles away, and only that one is delayed to meet the output register.
  logic [1:0]        rotation;
  logic [2:0][15:0]  chain_i;
  logic [2:0][15:0]  chain_q;
  logic [2:0][1:0]   chain_tap;
  logic [15:0]       chosen_i;
  logic [15:0]       chosen_q;

  always_comb begin
    case (rotation)
      2'd0: chosen_i = older_i[2];
      2'd1: chosen_i = older_i[3];
      2'd2: chosen_i = older_i[4];
      default: chosen_i = q_i;
    endcase
    case (rotation)
      2'd0: chosen_q = older_q[2];
      2'd1: chosen_q = older_q[3];
      2'd2: chosen_q = older_q[4];
      default: chosen_q = q_q;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= 2'd0;
      chain_i <= '0;
      chain_q <= '0;
      chain_tap <= '0;
    end else begin
      rotation <= rotation + 2'd1;
      chain_i <= {chain_i[1:0], chosen_i};
      chain_q <= {chain_q[1:0], chosen_q};
      chain_tap <= {chain_tap[1:0], rotation};
    end
  end

  // GRADIENT, E * CONJ(PHI)
  logic signed [13:0] er;
  logic signed [13:0] ei;
  logic signed [15:0] sr;
  logic signed [15:0] si;
  logic signed [30:0] grad_r;
  logic signed [30:0] grad_i;
  logic signed [30:0] product_r;
  logic signed [30:0] product_i;
  logic [1:0]         product_tap;
  logic               product_valid;

  assign er = $signed(error_i);
  assign ei = $signed(error_q);
  assign sr = $signed(chain_i[2]);
  assign si = $signed(chain_q[2]);
  assign grad_r = er * sr + ei * si;
  assign grad_i = ei * sr - er * si;

  // The cubic regressor has one bit less of fraction, so its gradient is
  // doubled to keep every product in units of 2^-27.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_r <= '0;
      product_i <= '0;
      product_tap <= 2'd0;
      product_valid <= 1'b0;
    end else begin
      product_r <= (chain_tap[2] == 2'd3) ? grad_r <<< 1 : grad_r;
      product_i <= (chain_tap[2] == 2'd3) ? grad_i <<< 1 : grad_i;
      product_tap <= chain_tap[2];
      product_valid <= error_valid & error_active;
    end
  end

  // STEP, ROUNDED AT 2^-16
  logic signed [20:0] coarse_r;
  logic signed [20:0] coarse_i;
  logic signed [20:0] delta_r;
  logic signed [20:0] delta_i;
  assign coarse_r = 21'(product_r >>> (5'd10 + 5'(lms_shift)));
  assign coarse_i = 21'(product_i >>> (5'd10 + 5'(lms_shift)));
  assign delta_r = (coarse_r + 21'sd1) >>> 1;
  assign delta_i = (coarse_i + 21'sd1) >>> 1;

  // TAP UPDATE
  logic [7:0][17:0]   tap;
  logic signed [17:0] current_r;
  logic signed [17:0] current_i;
  logic signed [21:0] moved_r;
  logic signed [21:0] moved_i;
  logic signed [17:0] next_r;
  logic signed [17:0] next_i;
  logic               tap_clash;
  logic               lms_go;

  assign current_r = $signed(tap[{product_tap, 1'b0}]);
  assign current_i = $signed(tap[{product_tap, 1'b1}]);
  assign moved_r = 22'(current_r) + 22'(delta_r);
  assign moved_i = 22'(current_i) + 22'(delta_i);
  assign next_r = (moved_r > 22'sd131071) ? 18'sh1FFFF : (moved_r < -22'sd131072) ? 18'sh20000 : moved_r[17:0];
  assign next_i = (moved_i > 22'sd131071) ? 18'sh1FFFF : (moved_i < -22'sd131072) ? 18'sh20000 : moved_i[17:0];
  assign tap_clash = tap_wr && tap_wr_index[2:1] == product_tap;
  assign lms_go = product_valid && lms_enable && !quiet && !tap_clash;

  // Priority: commit, then a register write, then the LMS.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        if (commit) begin
          tap[j] <= (j % 2 == 0) ? commit_w_i[18*(j/2) +: 18] : commit_w_q[18*(j/2) +: 18];
        end else if (tap_wr && tap_wr_index == 3'(j)) begin
          tap[j] <= tap_wr_data;
        end else if (lms_go && product_tap == 2'(j / 2)) begin
          tap[j] <= (j % 2 == 0) ? next_r : next_i;
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_out
    assign tap_i[18*k +: 18] = tap[2*k];
    assign tap_q[18*k +: 18] = tap[2*k+1];
  end

endmodule
