// Centred cubic basis operand (abs(x)^2 - mu) x 2^k in four stages, with the squares after stage one.
module ec_cubic_basis (
  input  logic               clk,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic [16:0]        mu,        // LSB 2^-16 of full scale squared
  input  logic [3:0]         k,
  output logic signed [24:0] square,    // in_i^2 + in_q^2 - 64 mu, after stage 1
  output logic signed [17:0] c_i,
  output logic signed [17:0] c_q
);

  // STAGE 1, SQUARES
  logic signed [23:0] square_i;
  logic signed [23:0] square_q;
  logic signed [11:0] i1;
  logic signed [11:0] q1;

  assign square_i = in_i * in_i;
  assign square_q = in_q * in_q;

  always_ff @(posedge clk) begin
    square <= 25'(square_i) + 25'(square_q) - 25'({mu, 6'b0});
    i1     <= in_i;
    q1     <= in_q;
  end

  // STAGE 2, MANTISSA
  // The mantissa keeps 11 magnitude bits at any level, so its relative error
  // stays below 2^-11 however quiet the reference is.
  logic [23:0]        magnitude;
  logic [4:0]         length;
  logic [3:0]         exponent_next;
  logic signed [11:0] mantissa_next;
  logic signed [11:0] mantissa;
  logic [3:0]         exponent;
  logic signed [11:0] i2;
  logic signed [11:0] q2;

  assign magnitude = square[24] ? ~square[23:0] : square[23:0];

  always_comb begin
    length = 5'd0;
    for (int b = 0; b < 24; b++) begin
      if (magnitude[b]) begin
        length = 5'(b + 1);
      end
    end
  end

  assign exponent_next = length > 5'd11 ? 4'(length - 5'd11) : 4'd0;

  ec_ident_round_shift #(
    .IN_BITS    (25),
    .OUT_BITS   (12),
    .MAX_LEFT   (0),
    .MAX_RIGHT  (13),
    .COUNT_BITS (5)
  ) u_mantissa (
    .value   (square),
    .count   ({1'b0, exponent_next}),
    .shifted (mantissa_next)
  );

  always_ff @(posedge clk) begin
    mantissa <= mantissa_next;
    exponent <= exponent_next;
    i2       <= i1;
    q2       <= q1;
  end

  // STAGE 3, PRODUCTS
  logic signed [23:0] product_i;
  logic signed [23:0] product_q;
  logic [3:0]         exponent3;

  // (-2048) (-2048) needs the 24th bit.
  always_ff @(posedge clk) begin
    product_i <= 24'(mantissa * i2);
    product_q <= 24'(mantissa * q2);
    exponent3 <= exponent;
  end

  // STAGE 4, SCALE
  logic signed [5:0]  count;
  logic signed [17:0] c_i_next;
  logic signed [17:0] c_q_next;

  assign count = 6'sd16 - 6'($signed({1'b0, exponent3})) - 6'($signed({1'b0, k}));

  ec_ident_round_shift #(
    .IN_BITS    (24),
    .OUT_BITS   (18),
    .MAX_LEFT   (9),
    .MAX_RIGHT  (16),
    .COUNT_BITS (6)
  ) u_scale_i (
    .value   (product_i),
    .count   (count),
    .shifted (c_i_next)
  );

  ec_ident_round_shift #(
    .IN_BITS    (24),
    .OUT_BITS   (18),
    .MAX_LEFT   (9),
    .MAX_RIGHT  (16),
    .COUNT_BITS (6)
  ) u_scale_q (
    .value   (product_q),
    .count   (count),
    .shifted (c_q_next)
  );

  always_ff @(posedge clk) begin
    c_i <= c_i_next;
    c_q <= c_q_next;
  end

endmodule
