// Live echo canceller: delay line, Farrow interpolator, tap filter, subtractor and adaptation.
module ec_live (
  input  logic        clk,
  input  logic        rst_n,

  // CONVERTER
  input  logic [11:0] cv_ref_i,
  input  logic [11:0] cv_ref_q,
  input  logic        cv_ref_valid,
  input  logic [11:0] cv_rx_i,
  input  logic [11:0] cv_rx_q,
  input  logic        cv_rx_valid,
  output logic [13:0] cv_out_i,
  output logic [13:0] cv_out_q,
  output logic        cv_out_valid,

  // SAMPLES TO IDENTIFICATION
  output logic [11:0] smp_ref_i,
  output logic [11:0] smp_ref_q,
  output logic        smp_ref_valid,
  output logic [11:0] smp_rx_i,
  output logic [11:0] smp_rx_q,
  output logic        smp_rx_valid,

  // CONFIGURATION
  input  logic        ec_enable,
  input  logic        lms_enable,
  input  logic        track_enable,
  input  logic [3:0]  lms_shift,
  input  logic [3:0]  track_shift,
  input  logic [7:0]  track_hyst,

  // TAP, BULK AND COMMIT LOADS
  input  logic        tap_wr,
  input  logic [2:0]  tap_wr_index,
  input  logic [17:0] tap_wr_data,
  input  logic        bulk_wr,
  input  logic [7:0]  bulk_b,
  input  logic [2:0]  bulk_s,
  input  logic        commit,
  input  logic [7:0]  commit_b,
  input  logic [71:0] commit_w_i,
  input  logic [71:0] commit_w_q,
  input  logic        mode_change,

  // STATUS
  output logic [71:0] tap_i,
  output logic [71:0] tap_q,
  output logic [7:0]  live_b,
  output logic [2:0]  live_s,
  output logic [15:0] live_mu,
  output logic        frozen,
  output logic        track_limit
);

  // INPUT REGISTERS
  // A reference sample with its valid low is stored as zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ref_i <= '0;
      smp_ref_q <= '0;
      smp_ref_valid <= 1'b0;
      smp_rx_i <= '0;
      smp_rx_q <= '0;
      smp_rx_valid <= 1'b0;
    end else begin
      smp_ref_i <= cv_ref_valid ? cv_ref_i : 12'd0;
      smp_ref_q <= cv_ref_valid ? cv_ref_q : 12'd0;
      smp_ref_valid <= cv_ref_valid;
      smp_rx_i <= cv_rx_i;
      smp_rx_q <= cv_rx_q;
      smp_rx_valid <= cv_rx_valid;
    end
  end

  // CONTROL
  logic [7:0] distance;
  logic       active;
  logic       quiet;
  logic       load;
  logic [2:0] load_offset;

  ec_live_control u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .ec_enable   (ec_enable),
    .commit      (commit),
    .commit_b    (commit_b),
    .bulk_wr     (bulk_wr),
    .bulk_b      (bulk_b),
    .bulk_s      (bulk_s),
    .mode_change (mode_change),
    .distance    (distance),
    .frozen      (frozen),
    .active      (active),
    .quiet       (quiet),
    .load        (load),
    .load_offset (load_offset)
  );

  // DELAY LINE AND WINDOW
  logic [11:0]       newest_i;
  logic [11:0]       newest_q;
  logic              newest_ok;
  logic [3:0][11:0]  pick_i;
  logic [3:0][11:0]  pick_q;
  logic [4:0]        offset_select;

  ec_delay_line u_delay_line (
    .clk       (clk),
    .rst_n     (rst_n),
    .ref_i     (smp_ref_i),
    .ref_q     (smp_ref_q),
    .ref_valid (smp_ref_valid),
    .distance  (distance),
    .newest_i  (newest_i),
    .newest_q  (newest_q),
    .newest_ok (newest_ok)
  );

  ec_window u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .newest_i  (newest_i),
    .newest_q  (newest_q),
    .newest_ok (newest_ok),
    .select    (offset_select),
    .pick_i    (pick_i),
    .pick_q    (pick_q)
  );

  // INTERPOLATOR
  logic [12:0] y_i;
  logic [12:0] y_q;

  ec_farrow u_farrow (
    .clk    (clk),
    .rst_n  (rst_n),
    .pick_i (pick_i),
    .pick_q (pick_q),
    .mu     (live_mu),
    .y_i    (y_i),
    .y_q    (y_q)
  );

  // ESTIMATE
  logic [2:1][12:0]  older_i;
  logic [2:1][9:0]   older_q;
  logic [21:0]       lin_i;
  logic [21:0]       lin_q;
  logic [11:0]       q_i;
  logic [11:0]       q_q;
  logic [21:0]       cubic_i;
  logic [21:0]       cubic_q;

  ec_taps u_taps (
    .clk     (clk),
    .rst_n   (rst_n),
    .y_i     (y_i),
    .y_q     (y_q),
    .w_i     (tap_i[53:0]),
    .w_q     (tap_q[53:0]),
    .older_i (older_i),
    .older_q (older_q),
    .lin_i   (lin_i),
    .lin_q   (lin_q)
  );

  ec_cubic_kernel u_cubic (
    .clk      (clk),
    .rst_n    (rst_n),
    .centre_i (older_i[1][12:3]),
    .centre_q (older_q[1]),
    .late_i   (older_i[2][12:3]),
    .late_q   (older_q[2]),
    .w3_i     (tap_i[71:54]),
    .w3_q     (tap_q[71:54]),
    .q_i      (q_i),
    .q_q      (q_q),
    .cubic_i  (cubic_i),
    .cubic_q  (cubic_q)
  );

  // SUBTRACTOR
  logic out_active;

  ec_subtract u_subtract (
    .clk        (clk),
    .rst_n      (rst_n),
    .lin_i      (lin_i),
    .lin_q      (lin_q),
    .cubic_i    (cubic_i),
    .cubic_q    (cubic_q),
    .active     (active),
    .rx_i       (smp_rx_i),
    .rx_q       (smp_rx_q),
    .rx_valid   (smp_rx_valid),
    .out_i      (cv_out_i),
    .out_q      (cv_out_q),
    .out_valid  (cv_out_valid),
    .out_active (out_active)
  );

  // ADAPTATION
  ec_lms u_lms (
    .clk          (clk),
    .rst_n        (rst_n),
    .older_i      (older_i[2][12:3]),
    .older_q      (older_q[2]),
    .q_i          (q_i),
    .q_q          (q_q),
    .error_i      (cv_out_i),
    .error_q      (cv_out_q),
    .error_valid  (cv_out_valid),
    .error_active (out_active),
    .lms_enable   (lms_enable),
    .lms_shift    (lms_shift),
    .quiet        (quiet),
    .tap_wr       (tap_wr),
    .tap_wr_index (tap_wr_index),
    .tap_wr_data  (tap_wr_data),
    .commit       (commit),
    .commit_w_i   (commit_w_i),
    .commit_w_q   (commit_w_q),
    .tap_i        (tap_i),
    .tap_q        (tap_q)
  );

  ec_tracker u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .w0_i         (tap_i[17:0]),
    .w0_q         (tap_q[17:0]),
    .w2_i         (tap_i[53:36]),
    .w2_q         (tap_q[53:36]),
    .track_enable (track_enable),
    .track_shift  (track_shift),
    .track_hyst   (track_hyst),
    .quiet        (quiet),
    .load         (load),
    .load_offset  (load_offset),
    .offset       (live_s),
    .select       (offset_select),
    .mu           (live_mu),
    .track_limit  (track_limit)
  );

  assign live_b = distance;

endmodule
