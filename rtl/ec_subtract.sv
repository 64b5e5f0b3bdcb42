// Echo estimate rounding and the subtractor that drives the output register.
module ec_subtract (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [21:0]       lin_i,        // 2^-17
  input  logic [21:0]       lin_q,
  input  logic [21:0]       cubic_i,      // 2^-17
  input  logic [21:0]       cubic_q,
  input  logic              active,       // estimate in use this cycle
  input  logic [11:0]       rx_i,
  input  logic [11:0]       rx_q,
  input  logic              rx_valid,
  output logic [13:0]       out_i,
  output logic [13:0]       out_q,
  output logic              out_valid,
  output logic              out_active    // output carries an applied estimate
);

  // STAGE 11, LINEAR SUM WAITS FOR THE CUBIC TERM
  logic signed [21:0] lin_late_i;     // 2^-17
  logic signed [21:0] lin_late_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lin_late_i <= '0;
      lin_late_q <= '0;
    end else begin
      lin_late_i <= lin_i;
      lin_late_q <= lin_q;
    end
  end

  // STAGE 12, ESTIMATE ROUNDED TO 2^-13 AND 16 BITS
  logic signed [23:0] total_i;
  logic signed [23:0] total_q;
  logic signed [19:0] scaled_i;
  logic signed [19:0] scaled_q;
  logic signed [15:0] limited_i;
  logic signed [15:0] limited_q;
  logic signed [15:0] estimate_i;
  logic signed [15:0] estimate_q;
  logic               estimate_active;

  assign total_i = 24'(lin_late_i) + 24'($signed(cubic_i)) + 24'sd8;
  assign total_q = 24'(lin_late_q) + 24'($signed(cubic_q)) + 24'sd8;
  assign scaled_i = total_i[23:4];
  assign scaled_q = total_q[23:4];
  assign limited_i = (scaled_i > 20'sd32767) ? 16'sh7FFF : (scaled_i < -20'sd32768) ? 16'sh8000 : scaled_i[15:0];
  assign limited_q = (scaled_q > 20'sd32767) ? 16'sh7FFF : (scaled_q < -20'sd32768) ? 16'sh8000 : scaled_q[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_i <= '0;
      estimate_q <= '0;
      estimate_active <= 1'b0;
    end else begin
      estimate_i <= active ? limited_i : 16'sd0;
      estimate_q <= active ? limited_q : 16'sd0;
      estimate_active <= active;
    end
  end

  // STAGE 13, SUBTRACT AND SATURATE TO 14 BITS
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic signed [13:0] clean_i;
  logic signed [13:0] clean_q;

  assign diff_i = (17'($signed(rx_i)) <<< 2) - 17'(estimate_i);
  assign diff_q = (17'($signed(rx_q)) <<< 2) - 17'(estimate_q);
  assign clean_i = (diff_i > 17'sd8191) ? 14'sh1FFF : (diff_i < -17'sd8192) ? 14'sh2000 : diff_i[13:0];
  assign clean_q = (diff_q > 17'sd8191) ? 14'sh1FFF : (diff_q < -17'sd8192) ? 14'sh2000 : diff_q[13:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_valid <= 1'b0;
      out_active <= 1'b0;
    end else begin
      out_i <= clean_i;
      out_q <= clean_q;
      out_valid <= rx_valid;
      out_active <= estimate_active;
    end
  end

endmodule
