// Cubic Lagrange Farrow interpolator, one Horner multiply-add per stage.
module ec_farrow (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0][11:0]  pick_i,
  input  logic [3:0][11:0]  pick_q,
  input  logic [15:0]       mu,       // 2^-16, top ten bits used
  output logic [12:0]       y_i,      // 2^-11 of full scale
  output logic [12:0]       y_q
);

  // STAGE 5, COEFFICIENTS TIMES SIX
  logic signed [14:0] d3_next [2];
  logic signed [13:0] second_next [2];
  logic signed [15:0] d1_next [2];
  logic signed [14:0] d3 [2];
  logic signed [13:0] second [2];   // d2 / 3
  logic signed [15:0] d1 [2];
  logic signed [11:0] c0 [2];
  logic        [9:0]  mu_5;

  for (genvar part = 0; part < 2; part++) begin : g_coeff
    logic signed [12:0] p0;
    logic signed [12:0] p1;
    logic signed [12:0] p2;
    logic signed [12:0] p3;
    logic signed [13:0] second_high;
    assign p0 = 13'($signed(part == 0 ? pick_i[0] : pick_q[0]));
    assign p1 = 13'($signed(part == 0 ? pick_i[1] : pick_q[1]));
    assign p2 = 13'($signed(part == 0 ? pick_i[2] : pick_q[2]));
    assign p3 = 13'($signed(part == 0 ? pick_i[3] : pick_q[3]));

    // D2 is registered as the second difference, a third of its value, and stage 6
    // adds it at two shifts. That removes a carry chain and two bits from this stage.
    assign second_next[part] = 14'(p2 - p1) - 14'(p1 - p0);
    assign second_high = 14'(p3 - p2) - 14'(p2 - p1);
    assign d3_next[part] = 15'(second_high) - 15'(second_next[part]);
    assign d1_next[part] = 16'sd3 * 16'(p2 - p0) - 16'(d3_next[part]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int part = 0; part < 2; part++) begin
        d3[part] <= '0;
        second[part] <= '0;
        d1[part] <= '0;
        c0[part] <= '0;
      end
      mu_5 <= '0;
    end else begin
      for (int part = 0; part < 2; part++) begin
        d3[part] <= d3_next[part];
        second[part] <= second_next[part];
        d1[part] <= d1_next[part];
      end
      c0[0] <= $signed(pick_i[1]);
      c0[1] <= $signed(pick_q[1]);
      mu_5 <= mu[15:6];
    end
  end

  // STAGE 6, V2 = D3 * MU + D2
  logic signed [10:0] mu_s;
  logic signed [12:0] v2 [2];
  logic signed [15:0] d1_6 [2];
  logic signed [11:0] c0_6 [2];
  logic        [9:0]  mu_6;
  assign mu_s = $signed({1'b0, mu_5});

  for (genvar part = 0; part < 2; part++) begin : g_step6
    logic signed [25:0] sum;
    assign sum = d3[part] * mu_s + (26'(second[part]) <<< 11) + (26'(second[part]) <<< 10) + 26'sd4096;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        v2[part] <= '0;
        d1_6[part] <= '0;
        c0_6[part] <= '0;
      end else begin
        v2[part] <= sum[25:13];
        d1_6[part] <= d1[part];
        c0_6[part] <= c0[part];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_6 <= '0;
    end else begin
      mu_6 <= mu_5;
    end
  end

  // MU OVER SIX
  // mu * 683 / 2^10 floors to mu / 6 at 2^-12 for every 10-bit mu, as (mu * 5 * 17 * 4 + mu) * 2 + mu.
  // It is formed from mu_6 beside the stage 7 multiplier, so no stage 6 register is needed for it.
  logic [12:0] times5;
  logic [16:0] times85;
  logic [18:0] times341;
  logic [19:0] times683;
  assign times5 = {3'd0, mu_6} + {1'b0, mu_6, 2'd0};
  assign times85 = {4'd0, times5} + {times5, 4'd0};
  assign times341 = {9'd0, mu_6} + {times85, 2'd0};
  assign times683 = {10'd0, mu_6} + {times341, 1'b0};

  // STAGE 7, V1 = V2 * MU + D1
  logic signed [10:0] mu_6s;
  logic signed [12:0] v1 [2];
  logic signed [11:0] c0_7 [2];
  logic        [9:0]  sixth_7;
  assign mu_6s = $signed({1'b0, mu_6});

  for (genvar part = 0; part < 2; part++) begin : g_step7
    logic signed [22:0] sum;
    assign sum = v2[part] * mu_6s + (23'(d1_6[part]) <<< 7) + 23'sd512;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        v1[part] <= '0;
        c0_7[part] <= '0;
      end else begin
        v1[part] <= sum[22:10];
        c0_7[part] <= c0_6[part];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sixth_7 <= '0;
    end else begin
      sixth_7 <= times683[19:10];
    end
  end

  // STAGE 8, Y = V1 * MU / 6 + C0
  logic signed [10:0] sixth_s;
  logic signed [12:0] y [2];
  assign sixth_s = $signed({1'b0, sixth_7});

  for (genvar part = 0; part < 2; part++) begin : g_step8
    logic signed [21:0] sum;
    assign sum = v1[part] * sixth_s + (22'(c0_7[part]) <<< 9) + 22'sd256;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y[part] <= '0;
      end else begin
        y[part] <= sum[21:9];
      end
    end
  end

  assign y_i = y[0];
  assign y_q = y[1];

endmodule
