// Cubic Lagrange Farrow interpolator, one Horner multiply-add per stage.
module ec_farrow (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0][11:0]  pick_i,
  input  logic [3:0][11:0]  pick_q,
  input  logic [15:0]       mu,
  output logic [15:0]       y_i,      // 2^-14 of full scale
  output logic [15:0]       y_q
);

  // STAGE 5, COEFFICIENTS TIMES SIX
  logic signed [14:0] d3_next [2];
  logic signed [15:0] d2_next [2];
  logic signed [15:0] d1_next [2];
  logic signed [14:0] d3 [2];
  logic signed [15:0] d2 [2];
  logic signed [15:0] d1 [2];
  logic signed [11:0] c0 [2];
  logic        [15:0] mu_5;

  for (genvar part = 0; part < 2; part++) begin : g_coeff
    logic signed [15:0] p0;
    logic signed [15:0] p1;
    logic signed [15:0] p2;
    logic signed [15:0] p3;
    assign p0 = 16'($signed(part == 0 ? pick_i[0] : pick_q[0]));
    assign p1 = 16'($signed(part == 0 ? pick_i[1] : pick_q[1]));
    assign p2 = 16'($signed(part == 0 ? pick_i[2] : pick_q[2]));
    assign p3 = 16'($signed(part == 0 ? pick_i[3] : pick_q[3]));
    assign d3_next[part] = 15'(p3 - p0 + 16'sd3 * (p1 - p2));
    assign d2_next[part] = 16'sd3 * (p0 + p2) - 16'sd6 * p1;
    assign d1_next[part] = 16'sd6 * p2 - 16'sd3 * p1 - 16'sd2 * p0 - p3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int part = 0; part < 2; part++) begin
        d3[part] <= '0;
        d2[part] <= '0;
        d1[part] <= '0;
        c0[part] <= '0;
      end
      mu_5 <= '0;
    end else begin
      for (int part = 0; part < 2; part++) begin
        d3[part] <= d3_next[part];
        d2[part] <= d2_next[part];
        d1[part] <= d1_next[part];
      end
      c0[0] <= $signed(pick_i[1]);
      c0[1] <= $signed(pick_q[1]);
      mu_5 <= mu;
    end
  end

  // MU OVER SIX
  // mu * 43691 / 2^16 is mu / 6 in units of 2^-18, built from shifts and adds
  // as mu * 5 * 17 * 257 * 2 + mu.
  logic [18:0] times5;
  logic [22:0] times85;
  logic [30:0] times21845;
  logic [31:0] times43691;
  assign times5 = {3'd0, mu_5} + {1'b0, mu_5, 2'd0};
  assign times85 = {4'd0, times5} + {times5, 4'd0};
  assign times21845 = {8'd0, times85} + {times85, 8'd0};
  assign times43691 = {times21845, 1'b0} + {16'd0, mu_5};

  // STAGE 6, V2 = D3 * MU + D2
  logic signed [16:0] mu_s;
  logic signed [17:0] v2 [2];
  logic signed [15:0] d1_6 [2];
  logic signed [11:0] c0_6 [2];
  logic        [15:0] mu_6;
  logic        [15:0] sixth_6;
  assign mu_s = $signed({1'b0, mu_5});

  for (genvar part = 0; part < 2; part++) begin : g_step6
    logic signed [33:0] sum;
    assign sum = d3[part] * mu_s + (34'(d2[part]) <<< 16) + 34'sd8192;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        v2[part] <= '0;
        d1_6[part] <= '0;
        c0_6[part] <= '0;
      end else begin
        v2[part] <= sum[31:14];
        d1_6[part] <= d1[part];
        c0_6[part] <= c0[part];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_6 <= '0;
      sixth_6 <= '0;
    end else begin
      mu_6 <= mu_5;
      sixth_6 <= times43691[31:16];
    end
  end

  // STAGE 7, V1 = V2 * MU + D1
  logic signed [16:0] mu_6s;
  logic signed [17:0] v1 [2];
  logic signed [11:0] c0_7 [2];
  logic        [15:0] sixth_7;
  assign mu_6s = $signed({1'b0, mu_6});

  for (genvar part = 0; part < 2; part++) begin : g_step7
    logic signed [35:0] sum;
    assign sum = v2[part] * mu_6s + (36'(d1_6[part]) <<< 18) + 36'sd32768;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        v1[part] <= '0;
        c0_7[part] <= '0;
      end else begin
        v1[part] <= sum[33:16];
        c0_7[part] <= c0_6[part];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sixth_7 <= '0;
    end else begin
      sixth_7 <= sixth_6;
    end
  end

  // STAGE 8, Y = V1 * MU / 6 + C0
  logic signed [16:0] sixth_s;
  logic signed [15:0] y [2];
  assign sixth_s = $signed({1'b0, sixth_7});

  for (genvar part = 0; part < 2; part++) begin : g_step8
    logic signed [35:0] sum;
    assign sum = v1[part] * sixth_s + (36'(c0_7[part]) <<< 20) + 36'sd65536;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y[part] <= '0;
      end else begin
        y[part] <= sum[32:17];
      end
    end
  end

  assign y_i = y[0];
  assign y_q = y[1];

endmodule
