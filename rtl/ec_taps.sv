// Three-tap complex linear filter on the interpolated samples.
module ec_taps (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       y_i,          // newest interpolated sample, 2^-14
  input  logic [15:0]       y_q,
  input  logic [2:0][17:0]  w_i,          // w0 to w2, 2^-16
  input  logic [2:0][17:0]  w_q,
  output logic [4:1][15:0]  older_i,      // interpolated samples 1 to 4 cycles old
  output logic [4:1][15:0]  older_q,
  output logic [24:0]       lin_i,        // 2^-20 of full scale
  output logic [24:0]       lin_q
);

  logic [2:0][15:0] sample_i;
  logic [2:0][15:0] sample_q;

  // SAMPLE HISTORY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_i <= '0;
      older_q <= '0;
    end else begin
      older_i[1] <= y_i;
      older_q[1] <= y_q;
      for (int k = 2; k <= 4; k++) begin
        older_i[k] <= older_i[k-1];
        older_q[k] <= older_q[k-1];
      end
    end
  end

  assign sample_i = {older_i[2:1], y_i};
  assign sample_q = {older_q[2:1], y_q};

  // STAGE 9, PRODUCTS
  logic signed [22:0] rr [3];
  logic signed [22:0] ii [3];
  logic signed [22:0] ri [3];
  logic signed [22:0] ir [3];

  for (genvar k = 0; k < 3; k++) begin : g_product
    logic signed [17:0] wr;
    logic signed [17:0] wi;
    logic signed [15:0] yr;
    logic signed [15:0] yi;
    logic signed [33:0] prod_rr;
    logic signed [33:0] prod_ii;
    logic signed [33:0] prod_ri;
    logic signed [33:0] prod_ir;
    assign wr = $signed(w_i[k]);
    assign wi = $signed(w_q[k]);
    assign yr = $signed(sample_i[k]);
    assign yi = $signed(sample_q[k]);
    assign prod_rr = wr * yr;
    assign prod_ii = wi * yi;
    assign prod_ri = wr * yi;
    assign prod_ir = wi * yr;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rr[k] <= '0;
        ii[k] <= '0;
        ri[k] <= '0;
        ir[k] <= '0;
      end else begin
        rr[k] <= prod_rr[32:10];
        ii[k] <= prod_ii[32:10];
        ri[k] <= prod_ri[32:10];
        ir[k] <= prod_ir[32:10];
      end
    end
  end

  // STAGE 10, LINEAR SUM
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  assign sum_i = 25'(rr[0]) - 25'(ii[0]) + 25'(rr[1]) - 25'(ii[1]) + 25'(rr[2]) - 25'(ii[2]);
  assign sum_q = 25'(ri[0]) + 25'(ir[0]) + 25'(ri[1]) + 25'(ir[1]) + 25'(ri[2]) + 25'(ir[2]);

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
