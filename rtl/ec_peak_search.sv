// Running peak of abs(r)^2 over the lag values, in increasing lag, the first of equal metrics kept.
module ec_peak_search
  import ec_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,         // START: forget the last search
  input  logic               value_valid,
  input  logic [63:0]        value,         // lag value, real part in bits 63:32
  output logic signed [11:0] norm_re,       // to the squarers
  output logic signed [11:0] norm_im,
  input  logic signed [24:0] square,        // norm_re^2 + norm_im^2, one edge later
  output logic               done,          // the last lag has been compared
  output logic [7:0]         found_delay,
  output logic [31:0]        peak
);

  // NORMALIZE
  // Both parts are floored by a common shift to 12 bits, so the two squarers of
  // the cubic-basis unit can form the metric.
  logic signed [31:0] value_re;
  logic signed [31:0] value_im;
  logic [31:0]        magnitude;
  logic [5:0]         length;
  logic [4:0]         exponent_next;

  assign value_re  = value[63:32];
  assign value_im  = value[31:0];
  assign magnitude = (value_re[31] ? ~value_re : value_re) | (value_im[31] ? ~value_im : value_im);

  always_comb begin
    length = 6'd0;
    for (int b = 0; b < 32; b++) begin
      if (magnitude[b]) begin
        length = 6'(b + 1);
      end
    end
  end

  assign exponent_next = length > 6'd11 ? 5'(length - 6'd11) : 5'd0;

  logic       valid_1;
  logic       valid_2;
  logic [4:0] exponent_1;
  logic [4:0] exponent_2;
  logic [6:0] index;                  // lag of the next value, from D_MIN
  logic [6:0] index_1;
  logic [6:0] index_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      index   <= '0;
    end else begin
      valid_1 <= value_valid && !clear;
      valid_2 <= valid_1 && !clear;
      if (clear) begin
        index <= '0;
      end else if (value_valid) begin
        index <= index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    norm_re    <= 12'(value_re >>> exponent_next);
    norm_im    <= 12'(value_im >>> exponent_next);
    exponent_1 <= exponent_next;
    index_1    <= index;
    exponent_2 <= exponent_1;
    index_2    <= index_1;
  end

  // COMPARE
  logic [63:0] metric;
  logic [63:0] best;
  logic [4:0]  best_exponent;
  logic [23:0] best_square;
  logic [6:0]  best_index;
  logic        seen;
  logic        last;
  logic        take;

  assign metric = 64'(square[23:0]) << (2 * exponent_2);
  assign take   = valid_2 && (!seen || metric > best);
  assign last   = valid_2 && index_2 == 7'(LAG_COUNT - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen          <= 1'b0;
      best          <= '0;
      best_exponent <= '0;
      best_square   <= '0;
      best_index    <= '0;
      done          <= 1'b0;
      found_delay   <= '0;
      peak          <= '0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        seen <= 1'b0;
      end else if (take) begin
        seen          <= 1'b1;
        best          <= metric;
        best_exponent <= exponent_2;
        best_square   <= square[23:0];
        best_index    <= index_2;
      end
      if (last && !clear) begin
        done        <= 1'b1;
        found_delay <= take ? 8'(D_MIN) + 8'(index_2) : 8'(D_MIN) + 8'(best_index);
        peak        <= take ? {3'b0, exponent_2, square[23:0]} : {3'b0, best_exponent, best_square};
      end
    end
  end

endmodule
