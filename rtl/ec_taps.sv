// Three-tap complex linear filter on the interpolated samples.
module ec_taps (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [12:0]       y_i,          // newest interpolated sample, 2^-11
  input  logic [12:0]       y_q,
  input  logic [2:0][17:0]  w_i,          // w0 to w2, 2^-16, used at 2^-13
  input  logic [2:0][17:0]  w_q,
  output logic [2:1][12:0]  older_i,      // real parts of the samples 1 and 2 cycles old, 2^-11
  output logic [2:1][9:0]   older_q,      // their imaginary parts, 2^-8
  output logic [21:0]       lin_i,        // 2^-17 of full scale
  output logic [21:0]       lin_q
);

  // SAMPLE PRE-ADDS
  logic signed [12:0] y0_r;
  logic signed [12:0] y0_i;
  logic signed [13:0] y0_sum;
  logic signed [13:0] y0_diff;

  assign y0_r = $signed(y_i);
  assign y0_i = $signed(y_q);
  assign y0_sum = 14'(y0_r) + 14'(y0_i);
  assign y0_diff = 14'(y0_i) - 14'(y0_r);

  // SAMPLE HISTORY
  // The pre-adds of y1 and y2 are registered beside the history to keep adders off the
  // product paths, which are the tightest of the live path. The imaginary parts reach the
  // products only through the pre-adds, so their history keeps just the kernel's ten bits.
  // A sum and a difference of the same parts share their low bit, which is registered once.
  logic [2:1][13:0] older_sum;
  logic [2:1][13:1] older_diff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_i <= '0;
      older_q <= '0;
      older_sum <= '0;
      older_diff <= '0;
    end else begin
      older_i[1] <= y_i;
      older_q[1] <= y_q[12:3];
      older_i[2] <= older_i[1];
      older_q[2] <= older_q[1];
      older_sum[1] <= y0_sum;
      older_diff[1] <= y0_diff[13:1];
      older_sum[2] <= older_sum[1];
      older_diff[2] <= older_diff[1];
    end
  end

  logic [2:0][12:0] sample_i;
  logic [2:0][13:0] sample_sum;
  logic [2:0][13:0] sample_diff;

  assign sample_i = {older_i[2:1], y_i};
  assign sample_sum = {older_sum, y0_sum};
  assign sample_diff = {older_diff[2], older_sum[2][0], older_diff[1], older_sum[1][0], y0_diff};

  // STAGE 9, PRODUCTS
  // Each tap takes three multipliers. The product yr (wr + wi) serves both parts, wi (yr + yi)
  // is taken off it for the real part and wr (yi - yr) is added to it for the imaginary part.
  // Bits 27 to 7 hold each part floored to 2^-17.
  logic signed [20:0] re [3];
  logic signed [20:0] im [3];

  for (genvar k = 0; k < 3; k++) begin : g_product
    logic signed [14:0] wr;
    logic signed [14:0] wi;
    logic signed [15:0] w_sum;
    logic signed [12:0] yr;
    logic signed [13:0] y_sum;
    logic signed [13:0] y_diff;
    logic signed [28:0] shared;
    logic signed [28:0] prod_re;
    logic signed [28:0] prod_im;
    logic signed [28:0] full_re;
    logic signed [28:0] full_im;
    assign wr = $signed(w_i[k][17:3]);
    assign wi = $signed(w_q[k][17:3]);
    assign w_sum = 16'(wr) + 16'(wi);
    assign yr = $signed(sample_i[k]);
    assign y_sum = $signed(sample_sum[k]);
    assign y_diff = $signed(sample_diff[k]);
    assign shared = yr * w_sum;
    assign prod_re = wi * y_sum;
    assign prod_im = wr * y_diff;
    assign full_re = shared - prod_re;
    assign full_im = shared + prod_im;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        re[k] <= '0;
        im[k] <= '0;
      end else begin
        re[k] <= full_re[27:7];
        im[k] <= full_im[27:7];
      end
    end
  end

  // STAGE 10, LINEAR SUM
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;
  assign sum_i = 22'(re[0]) + 22'(re[1]) + 22'(re[2]);
  assign sum_q = 22'(im[0]) + 22'(im[1]) + 22'(im[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lin_i <= '0;
      lin_q <= '0;
    end else begin
      lin_i <= sum_i;
      lin_q <= sum_q;
    end
  end

endmodule
