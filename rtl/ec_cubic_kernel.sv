// One-tap third-order kernel w3 * |y|^2 * y on the centre sample.
module ec_cubic_kernel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] centre_i,       // interpolated sample one cycle old, 2^-14
  input  logic [15:0] centre_q,
  input  logic [17:0] w3_i,
  input  logic [17:0] w3_q,
  output logic [15:0] q_i,            // |y|^2 y, 2^-13 of full scale
  output logic [15:0] q_q,
  output logic [3:0][23:0] cubic      // w3 * q terms rr, ii, ri, ir, 2^-20
);

  // STAGE 9, POWER
  logic signed [15:0] yr;
  logic signed [15:0] yi;
  logic signed [31:0] square_r;
  logic signed [31:0] square_i;
  logic        [32:0] power_sum;
  logic        [15:0] power;          // 2^-14, below 4
  logic signed [15:0] late_r;
  logic signed [15:0] late_i;

  assign yr = $signed(centre_i);
  assign yi = $signed(centre_q);
  assign square_r = yr * yr;
  assign square_i = yi * yi;
  assign power_sum = {1'b0, square_r} + {1'b0, square_i};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
      late_r <= '0;
      late_i <= '0;
    end else begin
      power <= power_sum[29:14];
      late_r <= yr;
      late_i <= yi;
    end
  end

  // STAGE 10, Q = POWER * Y
  logic signed [16:0] power_s;
  logic signed [32:0] cube_r;
  logic signed [32:0] cube_i;
  logic signed [15:0] qr;
  logic signed [15:0] qi;
  assign power_s = $signed({1'b0, power});
  assign cube_r = power_s * late_r;
  assign cube_i = power_s * late_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qr <= '0;
      qi <= '0;
    end else begin
      qr <= cube_r[30:15];
      qi <= cube_i[30:15];
    end
  end

  assign q_i = qr;
  assign q_q = qi;

  // STAGE 11, W3 * Q
  logic signed [17:0] wr;
  logic signed [17:0] wi;
  logic signed [33:0] prod [4];
  assign wr = $signed(w3_i);
  assign wi = $signed(w3_q);
  assign prod[0] = wr * qr;
  assign prod[1] = wi * qi;
  assign prod[2] = wr * qi;
  assign prod[3] = wi * qr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cubic <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        cubic[k] <= prod[k][32:9];
      end
    end
  end

endmodule
