// Echo canceller top level: clocking, resets, APB and the core units.
module sentosa_ec #(
  parameter int LANES = ec_product_pkg::LANES   // set by the product's configuration package
) (
  // CONVERTER
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic [11:0] cv_ref_i,
  input  logic [11:0] cv_ref_q,
  input  logic        cv_ref_valid,
  input  logic [11:0] cv_rx_i,
  input  logic [11:0] cv_rx_q,
  input  logic        cv_rx_valid,
  output logic [13:0] cv_out_i,
  output logic [13:0] cv_out_q,
  output logic        cv_out_valid,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // TEST
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS
  logic clk_sel;            // CTRL.CLK_SEL, pclk domain
  logic clk_mux;
  logic clk_core;
  logic clk_apb;
  logic enable_a;
  logic enable_b;

  ec_clk_mux u_clk_mux (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .select    (clk_sel),
    .clk_out   (clk_mux),
    .enable_a  (enable_a),
    .enable_b  (enable_b)
  );

  ec_clk_test_mux u_test_mux_core (
    .functional_clk (clk_mux),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_core)
  );

  ec_clk_test_mux u_test_mux_apb (
    .functional_clk (pclk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_apb)
  );

  // RESETS
  // The core resets asynchronously. Both pclk copies assert and release
  // through their flops, so no reset edge reaches a pclk register that it
  // does not reset inside that register's setup window.
  logic core_rst_n;
  logic pclk_rst_n;         // rst_n in the pclk domain
  logic pclk_presetn;       // presetn in the pclk domain

  ec_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  ec_reset_sync #(.ASYNC_ASSERT(1'b0)) u_reset_pclk (
    .clk        (clk_apb),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (pclk_rst_n)
  );

  ec_reset_sync #(.ASYNC_ASSERT(1'b0)) u_preset_pclk (
    .clk        (clk_apb),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (pclk_presetn)
  );

  // STATUS INTO PCLK
  logic clk_a_on;
  logic clk_b_on;
  logic core_running;

  ec_sync u_sync_clk_a_on (
    .clk   (clk_apb),
    .rst_n (1'b1),
    .d     (enable_a),
    .q     (clk_a_on)
  );

  ec_sync u_sync_clk_b_on (
    .clk   (clk_apb),
    .rst_n (1'b1),
    .d     (enable_b),
    .q     (clk_b_on)
  );

  ec_sync u_sync_core_reset (
    .clk   (clk_apb),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // CLOCK SELECT INTO THE CORE
  logic clk_sel_core;

  ec_sync u_sync_clk_sel (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (clk_sel),
    .q     (clk_sel_core)
  );

  // APB SLAVE
  logic        reg_write;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        access_hold;
  logic        core_start;
  logic        core_idle;
  logic        core_response;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        event_commit;
  logic        event_track_limit;
  logic        event_ident_error;
  logic        event_out_clip;

  ec_apb u_apb (
    .clk           (clk_apb),
    .rst_n         (pclk_presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .page          (paddr[11:8]),
    .byte_offset   (paddr[1:0]),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .reg_write     (reg_write),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .access_hold   (access_hold),
    .core_reset    (!core_running),
    .core_start    (core_start),
    .core_idle     (core_idle),
    .core_response (core_response),
    .core_rdata    (core_rdata),
    .core_error    (core_error)
  );

  ec_apb_regs #(.LANES(LANES)) u_apb_regs (
    .clk               (clk_apb),
    .rst_n             (pclk_rst_n),
    .word              (paddr[7:2]),
    .pwrite            (pwrite),
    .pwdata            (pwdata[3:0]),
    .reg_write         (reg_write),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .access_hold       (access_hold),
    .clk_sel           (clk_sel),
    .clk_a_on          (clk_a_on),
    .clk_b_on          (clk_b_on),
    .core_reset        (!core_running),
    .event_commit      (event_commit),
    .event_track_limit (event_track_limit),
    .event_ident_error (event_ident_error),
    .event_out_clip    (event_out_clip),
    .irq               (irq)
  );

  // HANDSHAKE
  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        access;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  ec_handshake_pclk u_handshake_pclk (
    .clk            (clk_apb),
    .rst_n          (pclk_rst_n),
    .start          (core_start),
    .start_write    (pwrite),
    .start_addr     (paddr[11:2]),
    .start_wdata    (pwdata),
    .idle           (core_idle),
    .response       (core_response),
    .response_rdata (core_rdata),
    .response_error (core_error),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error)
  );

  ec_handshake_core u_handshake_core (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  // CORE EVENTS INTO PCLK
  logic commit;
  logic track_limit;
  logic ident_error;

  ec_sync_toggle u_event_commit (
    .src_clk   (clk_core),
    .src_rst_n (core_rst_n),
    .src_pulse (commit),
    .dst_clk   (clk_apb),
    .dst_rst_n (pclk_rst_n),
    .dst_pulse (event_commit)
  );

  ec_sync_toggle u_event_track_limit (
    .src_clk   (clk_core),
    .src_rst_n (core_rst_n),
    .src_pulse (track_limit),
    .dst_clk   (clk_apb),
    .dst_rst_n (pclk_rst_n),
    .dst_pulse (event_track_limit)
  );

  ec_sync_toggle u_event_ident_error (
    .src_clk   (clk_core),
    .src_rst_n (core_rst_n),
    .src_pulse (ident_error),
    .dst_clk   (clk_apb),
    .dst_rst_n (pclk_rst_n),
    .dst_pulse (event_ident_error)
  );

  // A valid output sample at full scale in I or Q, taken from the output register one cycle
  // later, so that the comparison adds no load inside the subtractor's last stage.
  logic out_clip;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_clip <= 1'b0;
    end else begin
      out_clip <= cv_out_valid && (cv_out_i == 14'h1FFF || cv_out_i == 14'h2000
                                   || cv_out_q == 14'h1FFF || cv_out_q == 14'h2000);
    end
  end

  ec_sync_toggle u_event_out_clip (
    .src_clk   (clk_core),
    .src_rst_n (core_rst_n),
    .src_pulse (out_clip),
    .dst_clk   (clk_apb),
    .dst_rst_n (pclk_rst_n),
    .dst_pulse (event_out_clip)
  );

  // CORE REGISTERS
  logic        mode_change;
  logic        ec_enable;
  logic        lms_enable;
  logic        track_enable;
  logic [3:0]  lms_shift;
  logic [3:0]  track_shift;
  logic [7:0]  track_hyst;
  logic        tap_wr;
  logic [2:0]  tap_wr_index;
  logic [17:0] tap_wr_data;
  logic        bulk_wr;
  logic [7:0]  bulk_b;
  logic [2:0]  bulk_s;
  logic [71:0] tap_i;
  logic [71:0] tap_q;
  logic [7:0]  live_b;
  logic [2:0]  live_s;
  logic [15:0] live_mu;
  logic        frozen;
  logic        cmd_start;
  logic        cmd_abort;
  logic [7:0]  sweeps;
  logic        win_req;
  logic        win_write;
  logic [2:0]  win_target;
  logic [9:0]  win_addr;
  logic [63:0] win_wdata;
  logic        win_ack;
  logic        win_err;
  logic [63:0] win_rdata;
  logic        busy;
  logic [2:0]  phase;
  logic [7:0]  found_delay;
  logic [31:0] peak;
  logic [31:0] ident_cycles;

  ec_core_regs u_core_regs (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error),
    .clk_sel      (clk_sel_core),
    .mode_change  (mode_change),
    .ec_enable    (ec_enable),
    .lms_enable   (lms_enable),
    .track_enable (track_enable),
    .lms_shift    (lms_shift),
    .track_shift  (track_shift),
    .track_hyst   (track_hyst),
    .tap_wr       (tap_wr),
    .tap_wr_index (tap_wr_index),
    .tap_wr_data  (tap_wr_data),
    .bulk_wr      (bulk_wr),
    .bulk_b       (bulk_b),
    .bulk_s       (bulk_s),
    .tap_i        (tap_i),
    .tap_q        (tap_q),
    .live_b       (live_b),
    .live_s       (live_s),
    .live_mu      (live_mu),
    .frozen       (frozen),
    .cmd_start    (cmd_start),
    .cmd_abort    (cmd_abort),
    .sweeps       (sweeps),
    .win_req      (win_req),
    .win_write    (win_write),
    .win_target   (win_target),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata),
    .win_ack      (win_ack),
    .win_err      (win_err),
    .win_rdata    (win_rdata),
    .busy         (busy),
    .phase        (phase),
    .found_delay  (found_delay),
    .peak         (peak),
    .ident_cycles (ident_cycles),
    .commit       (commit)
  );

  // LIVE PATH
  logic [11:0] smp_ref_i;
  logic [11:0] smp_ref_q;
  logic        smp_ref_valid;
  logic [11:0] smp_rx_i;
  logic [11:0] smp_rx_q;
  logic        smp_rx_valid;
  logic [7:0]  commit_b;
  logic [71:0] commit_w_i;
  logic [71:0] commit_w_q;

  ec_live u_live (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .cv_ref_i      (cv_ref_i),
    .cv_ref_q      (cv_ref_q),
    .cv_ref_valid  (cv_ref_valid),
    .cv_rx_i       (cv_rx_i),
    .cv_rx_q       (cv_rx_q),
    .cv_rx_valid   (cv_rx_valid),
    .cv_out_i      (cv_out_i),
    .cv_out_q      (cv_out_q),
    .cv_out_valid  (cv_out_valid),
    .smp_ref_i     (smp_ref_i),
    .smp_ref_q     (smp_ref_q),
    .smp_ref_valid (smp_ref_valid),
    .smp_rx_i      (smp_rx_i),
    .smp_rx_q      (smp_rx_q),
    .smp_rx_valid  (smp_rx_valid),
    .ec_enable     (ec_enable),
    .lms_enable    (lms_enable),
    .track_enable  (track_enable),
    .lms_shift     (lms_shift),
    .track_shift   (track_shift),
    .track_hyst    (track_hyst),
    .tap_wr        (tap_wr),
    .tap_wr_index  (tap_wr_index),
    .tap_wr_data   (tap_wr_data),
    .bulk_wr       (bulk_wr),
    .bulk_b        (bulk_b),
    .bulk_s        (bulk_s),
    .commit        (commit),
    .commit_b      (commit_b),
    .commit_w_i    (commit_w_i),
    .commit_w_q    (commit_w_q),
    .mode_change   (mode_change),
    .tap_i         (tap_i),
    .tap_q         (tap_q),
    .live_b        (live_b),
    .live_s        (live_s),
    .live_mu       (live_mu),
    .frozen        (frozen),
    .track_limit   (track_limit)
  );

  // IDENTIFICATION
  logic [143:0]           lane_operand_bus;
  logic [LANES-1:0][22:0] lane_command;
  logic [LANES-1:0][63:0] lane_result;
  logic [LANES-1:0]       lane_result_valid;

  ec_ident #(.LANES(LANES)) u_ident (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .smp_ref_i         (smp_ref_i),
    .smp_ref_q         (smp_ref_q),
    .smp_ref_valid     (smp_ref_valid),
    .smp_rx_i          (smp_rx_i),
    .smp_rx_q          (smp_rx_q),
    .smp_rx_valid      (smp_rx_valid),
    .cmd_start         (cmd_start),
    .cmd_abort         (cmd_abort),
    .sweeps            (sweeps),
    .mode_change       (mode_change),
    .win_req           (win_req),
    .win_write         (win_write),
    .win_target        (win_target),
    .win_addr          (win_addr),
    .win_wdata         (win_wdata),
    .win_ack           (win_ack),
    .win_err           (win_err),
    .win_rdata         (win_rdata),
    .busy              (busy),
    .phase             (phase),
    .found_delay       (found_delay),
    .peak              (peak),
    .ident_cycles      (ident_cycles),
    .ident_error       (ident_error),
    .commit            (commit),
    .commit_b          (commit_b),
    .commit_w_i        (commit_w_i),
    .commit_w_q        (commit_w_q),
    .lane_operand_bus  (lane_operand_bus),
    .lane_command      (lane_command),
    .lane_result       (lane_result),
    .lane_result_valid (lane_result_valid)
  );

  // LANES
  // The lanes' scan segments join the chains when they are stitched.
  ec_lane u_lane0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (1'b0),
    .scan_out     (),
    .operand_bus  (lane_operand_bus),
    .command      (lane_command[0]),
    .result       (lane_result[0]),
    .result_valid (lane_result_valid[0])
  );

  ec_lane u_lane1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (1'b0),
    .scan_out     (),
    .operand_bus  (lane_operand_bus),
    .command      (lane_command[1]),
    .result       (lane_result[1]),
    .result_valid (lane_result_valid[1])
  );

  ec_lane u_lane2 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (1'b0),
    .scan_out     (),
    .operand_bus  (lane_operand_bus),
    .command      (lane_command[2]),
    .result       (lane_result[2]),
    .result_valid (lane_result_valid[2])
  );

  if (LANES > 3) begin : g_lane3
    ec_lane u_lane3 (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .scan_in      (1'b0),
      .scan_out     (),
      .operand_bus  (lane_operand_bus),
      .command      (lane_command[3]),
      .result       (lane_result[3]),
      .result_valid (lane_result_valid[3])
    );
  end

  // TEST
  assign scan_out = '0;

endmodule
