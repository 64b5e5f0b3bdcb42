// One-tap third-order kernel w3 * |y|^2 * y on the centre sample.
module ec_cubic_kernel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  centre_i,       // interpolated sample one cycle old, 2^-8
  input  logic [9:0]  centre_q,
  input  logic [9:0]  late_i,         // the same sample one cycle later
  input  logic [9:0]  late_q,
  input  logic [17:0] w3_i,           // 2^-16
  input  logic [17:0] w3_q,
  output logic [11:0] q_i,            // |y|^2 y, 2^-9 of full scale
  output logic [11:0] q_q,
  output logic [21:0] cubic_i,        // w3 * q, 2^-17
  output logic [21:0] cubic_q
);

  // STAGE 9, POWER AT 2^-8
  // The power stays below 1024 because the interpolated sample stays below 1.25 of
  // full scale, so the sum is only kept to the bits that reach it.
  logic signed [9:0]  yr;
  logic signed [9:0]  yi;
  logic signed [19:0] square_r;
  logic signed [19:0] square_i;
  logic        [17:0] power_sum;
  logic        [9:0]  power;

  assign yr = $signed(centre_i);
  assign yi = $signed(centre_q);
  assign square_r = yr * yr;
  assign square_i = yi * yi;
  assign power_sum = square_r[17:0] + square_i[17:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= power_sum[17:8];
    end
  end

  // STAGE 10, Q = POWER * Y AT 2^-9
  // The sample is taken from the taps' history, where it is now one cycle older.
  logic signed [10:0] power_s;
  logic signed [9:0]  cr;
  logic signed [9:0]  ci;
  logic signed [20:0] cube_r;
  logic signed [20:0] cube_i;
  logic signed [11:0] qr;
  logic signed [11:0] qi;

  assign power_s = $signed({1'b0, power});
  assign cr = $signed(late_i);
  assign ci = $signed(late_q);
  assign cube_r = power_s * cr;
  assign cube_i = power_s * ci;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qr <= '0;
      qi <= '0;
    end else begin
      qr <= cube_r[18:7];
      qi <= cube_i[18:7];
    end
  end

  assign q_i = qr;
  assign q_q = qi;

  // STAGE 11, W3 * Q AT 2^-17
  // Three products with pre-added operands. Each exact part fits 25 bits, so the
  // products and sums are only kept to 25 bits before the floor.
  logic signed [12:0] wr;
  logic signed [12:0] wi;
  logic signed [13:0] w_sum;
  logic signed [12:0] q_sum;
  logic signed [12:0] q_diff;
  logic signed [24:0] k1;
  logic signed [24:0] k2;
  logic signed [24:0] k3;
  logic signed [24:0] exact_i;
  logic signed [24:0] exact_q;

  assign wr = $signed(w3_i[17:5]);
  assign wi = $signed(w3_q[17:5]);
  assign w_sum = wr + wi;
  assign q_sum = qr + qi;
  assign q_diff = qi - qr;
  assign k1 = qr * w_sum;
  assign k2 = wr * q_diff;
  assign k3 = wi * q_sum;
  assign exact_i = k1 - k3;
  assign exact_q = k1 + k2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cubic_i <= '0;
      cubic_q <= '0;
    end else begin
      cubic_i <= exact_i[24:3];
      cubic_q <= exact_q[24:3];
    end
  end

endmodule
