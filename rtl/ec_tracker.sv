// Drift tracker that steers mu and the window offset from the w0 and w2 energy balance.
module ec_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] w0_i,
  input  logic [17:0] w0_q,
  input  logic [17:0] w2_i,
  input  logic [17:0] w2_q,
  input  logic        track_enable,
  input  logic [3:0]  track_shift,
  input  logic [7:0]  track_hyst,     // 2^-10 sample
  input  logic        quiet,
  input  logic        load,           // commit or bulk load
  input  logic [2:0]  load_offset,
  output logic [2:0]  offset,         // s
  output logic [4:0]  select,         // s, one-hot
  output logic [15:0] mu,
  output logic        track_limit
);

  localparam logic signed [26:0] ONE = 27'sd16777216;   // one sample, 2^24

  // IMBALANCE, L1 MAGNITUDES
  logic [17:0]        abs0_i;
  logic [17:0]        abs0_q;
  logic [17:0]        abs2_i;
  logic [17:0]        abs2_q;
  logic signed [19:0] imbalance;
  logic signed [19:0] step;
  logic signed [20:0] step_wide;

  assign abs0_i = w0_i[17] ? -w0_i : w0_i;
  assign abs0_q = w0_q[17] ? -w0_q : w0_q;
  assign abs2_i = w2_i[17] ? -w2_i : w2_i;
  assign abs2_q = w2_q[17] ? -w2_q : w2_q;

  // Rounds half up for every shift, including zero.
  assign step_wide = $signed({imbalance, 1'b1}) >>> (5'(track_shift) + 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imbalance <= '0;
      step <= '0;
    end else begin
      imbalance <= $signed({2'b00, abs2_i} + {2'b00, abs2_q}) - $signed({2'b00, abs0_i} + {2'b00, abs0_q});
      step <= step_wide[19:0];
    end
  end

  // POSITION AND WRAP
  logic signed [25:0] position;
  logic signed [26:0] moved;
  logic signed [26:0] band;
  logic               over;
  logic               under;
  logic               limit_held;
  logic               track_go;

  assign moved = 27'(position) + 27'(step);
  assign band = $signed({5'd0, track_hyst, 14'd0});
  assign over = moved >= ONE + band;
  assign under = moved < -band;
  assign track_go = track_enable && !quiet && !limit_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      offset <= 3'd2;
      select <= 5'b00100;
      limit_held <= 1'b0;
      track_limit <= 1'b0;
    end else begin
      track_limit <= 1'b0;
      if (load) begin
        position <= '0;
        offset <= load_offset;
        select <= 5'd1 << load_offset;
        limit_held <= 1'b0;
      end else if (track_go) begin
        if (over && offset == 3'd4) begin
          limit_held <= 1'b1;
          track_limit <= 1'b1;
        end else if (over) begin
          position <= 26'(moved - ONE);
          offset <= offset + 3'd1;
          select <= select << 1;
        end else if (under && offset == 3'd0) begin
          limit_held <= 1'b1;
          track_limit <= 1'b1;
        end else if (under) begin
          position <= 26'(moved + ONE);
          offset <= offset - 3'd1;
          select <= select >> 1;
        end else begin
          position <= moved[25:0];
        end
      end
    end
  end

  // MU, HELD AT THE ENDS WHILE THE POSITION IS IN THE BAND
  assign mu = position[25] ? 16'd0 : position[24] ? 16'hFFFF : position[23:8];

endmodule
