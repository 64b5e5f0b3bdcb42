// One-tap third-order kernel w3 * |y|^2 * y on the centre sample.
module ec_cubic_kernel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] centre_i,       // interpolated sample one cycle old, 2^-14
  input  logic [15:0] centre_q,
  input  logic [15:0] late_i,         // the same sample one cycle later
  input  logic [15:0] late_q,
  input  logic [17:0] w3_i,           // 2^-16
  input  logic [17:0] w3_q,
  output logic [15:0] q_i,            // |y|^2 y, 2^-13 of full scale
  output logic [15:0] q_q,
  output logic [21:0] cubic_i,        // w3 * q, 2^-17
  output logic [21:0] cubic_q
);

  // STAGE 9, POWER AT 2^-4
  // The power stays below 64 because the interpolated sample stays below 1.25 of
  // full scale, so the sum is only kept to the bits that reach it.
  logic signed [5:0] yr;
  logic signed [5:0] yi;
  logic signed [9:0] square_r;
  logic signed [9:0] square_i;
  logic        [9:0] power_sum;
  logic        [5:0] power;

  assign yr = $signed(centre_i[15:10]);
  assign yi = $signed(centre_q[15:10]);
  assign square_r = yr * yr;
  assign square_i = yi * yi;
  assign power_sum = square_r + square_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= power_sum[9:4];
    end
  end

  // STAGE 10, Q = POWER * Y AT 2^-6
  // The sample is taken from the taps' history, where it is now one cycle older.
  logic signed [6:0]  power_s;
  logic signed [5:0]  cr;
  logic signed [5:0]  ci;
  logic signed [10:0] cube_r;
  logic signed [10:0] cube_i;
  logic signed [8:0]  qr;
  logic signed [8:0]  qi;

  assign power_s = $signed({1'b0, power});
  assign cr = $signed(late_i[15:10]);
  assign ci = $signed(late_q[15:10]);
  assign cube_r = power_s * cr;
  assign cube_i = power_s * ci;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qr <= '0;
      qi <= '0;
    end else begin
      qr <= cube_r[10:2];
      qi <= cube_i[10:2];
    end
  end

  assign q_i = {qr, 7'd0};
  assign q_q = {qi, 7'd0};

  // STAGE 11, W3 * Q AT 2^-17
  // Three products with pre-added operands. Each part fits 22 bits, so the
  // products and sums are only kept to 22 bits.
  logic signed [12:0] wr;
  logic signed [12:0] wi;
  logic signed [13:0] w_sum;
  logic signed [9:0]  q_sum;
  logic signed [9:0]  q_diff;
  logic signed [21:0] k1;
  logic signed [21:0] k2;
  logic signed [21:0] k3;

  assign wr = $signed(w3_i[17:5]);
  assign wi = $signed(w3_q[17:5]);
  assign w_sum = wr + wi;
  assign q_sum = qr + qi;
  assign q_diff = qi - qr;
  assign k1 = qr * w_sum;
  assign k2 = wr * q_diff;
  assign k3 = wi * q_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cubic_i <= '0;
      cubic_q <= '0;
    end else begin
      cubic_i <= k1 - k3;
      cubic_q <= k1 + k2;
    end
  end

endmodule
