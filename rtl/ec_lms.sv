// Tap registers and the round-robin LMS update, one tap per cycle.
module ec_lms (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [9:0]        older_i,      // interpolated sample 2 cycles old, 2^-8, used from 2^-4
  input  logic [9:0]        older_q,
  input  logic [11:0]       q_i,          // cubic regressor, 2^-9, used from 2^-4
  input  logic [11:0]       q_q,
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

  // REGRESSOR HISTORY
  // The samples 3 and 4 cycles old are kept only to the six bits that the
  // regressor takes from them.
  logic [4:3][5:0]  history_i;
  logic [4:3][5:0]  history_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_i <= '0;
      history_q <= '0;
    end else begin
      history_i[3] <= older_i[9:4];
      history_q[3] <= older_q[9:4];
      history_i[4] <= history_i[3];
      history_q[4] <= history_q[3];
    end
  end

  // REGRESSOR SELECT AND ALIGNMENT
  // The regressor of the tap in turn is picked where its error is three
  // cycles away, cut to 2^-4, and only that one is delayed to meet the
  // output register.
  logic [1:0]       rotation;
  logic [2:0][6:0]  chain_i;
  logic [2:0][6:0]  chain_q;
  logic [6:0]       chosen_i;
  logic [6:0]       chosen_q;

  always_comb begin
    case (rotation)
      2'd0: chosen_i = {older_i[9], older_i[9:4]};
      2'd1: chosen_i = {history_i[3][5], history_i[3]};
      2'd2: chosen_i = {history_i[4][5], history_i[4]};
      default: chosen_i = q_i[11:5];
    endcase
    case (rotation)
      2'd0: chosen_q = {older_q[9], older_q[9:4]};
      2'd1: chosen_q = {history_q[3][5], history_q[3]};
      2'd2: chosen_q = {history_q[4][5], history_q[4]};
      default: chosen_q = q_q[11:5];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= 2'd0;
      chain_i <= '0;
      chain_q <= '0;
    end else begin
      rotation <= rotation + 2'd1;
      chain_i <= {chain_i[1:0], chosen_i};
      chain_q <= {chain_q[1:0], chosen_q};
    end
  end

  // GRADIENT, E * CONJ(PHI)
  logic signed [13:0] er;
  logic signed [13:0] ei;
  logic signed [6:0]  sr;
  logic signed [6:0]  si;
  logic signed [14:0] error_sum;
  logic signed [7:0]  phi_sum;
  logic signed [7:0]  phi_difference;
  logic signed [20:0] common;
  logic signed [20:0] grad_r;
  logic signed [20:0] grad_i;
  logic signed [20:0] product_r;
  logic signed [20:0] product_i;
  logic               product_valid;

  assign er = $signed(error_i);
  assign ei = $signed(error_q);
  assign sr = $signed(chain_i[2]);
  assign si = $signed(chain_q[2]);

  // three products
  // The common product can reach 2^20 and wraps at 21 bits, which is
  // harmless because both differences fit.
  assign error_sum = er + ei;
  assign phi_sum = sr + si;
  assign phi_difference = sr - si;
  assign common = sr * error_sum;
  assign grad_r = common - ei * phi_difference;
  assign grad_i = common - er * phi_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_r <= '0;
      product_i <= '0;
      product_valid <= 1'b0;
    end else begin
      product_r <= grad_r;
      product_i <= grad_i;
      product_valid <= error_valid & error_active;
    end
  end

  // STEP, ROUNDED AT 2^-16
  // The round bit goes in as the carry of the tap adder.
  logic signed [20:0] coarse_r;
  logic signed [20:0] coarse_i;
  logic signed [19:0] half_r;
  logic signed [19:0] half_i;
  assign coarse_r = product_r >>> lms_shift;
  assign coarse_i = product_i >>> lms_shift;
  assign half_r = coarse_r[20:1];
  assign half_i = coarse_i[20:1];

  // TAP UPDATE
  // The product register holds the gradient of the regressor picked four
  // edges earlier, so the rotation names its tap. It names another one in
  // the first four edges after reset, when the chain still holds zeros and
  // every step is zero.
  logic [7:0][17:0]   tap;
  logic signed [17:0] current_r;
  logic signed [17:0] current_i;
  logic signed [20:0] moved_r;
  logic signed [20:0] moved_i;
  logic signed [17:0] next_r;
  logic signed [17:0] next_i;
  logic               tap_clash;
  logic               lms_go;

  assign current_r = $signed(tap[{rotation, 1'b0}]);
  assign current_i = $signed(tap[{rotation, 1'b1}]);
  assign moved_r = 21'(current_r) + 21'(half_r) + 21'(coarse_r[0]);
  assign moved_i = 21'(current_i) + 21'(half_i) + 21'(coarse_i[0]);
  assign next_r = (moved_r > 21'sd131071) ? 18'sh1FFFF : (moved_r < -21'sd131072) ? 18'sh20000 : moved_r[17:0];
  assign next_i = (moved_i > 21'sd131071) ? 18'sh1FFFF : (moved_i < -21'sd131072) ? 18'sh20000 : moved_i[17:0];
  assign tap_clash = tap_wr && tap_wr_index[2:1] == rotation;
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
        end else if (lms_go && rotation == 2'(j / 2)) begin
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
