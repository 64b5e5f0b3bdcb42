// Background identification engine: capture RAMs, sequencer, cubic basis, peak, solver and lane port column.
module ec_ident
  import ec_pkg::*;
  import ec_lane_pkg::*;
  import ec_ident_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // SAMPLES FROM THE LIVE PATH
  input  logic [11:0]                         smp_ref_i,
  input  logic [11:0]                         smp_ref_q,
  input  logic                                smp_ref_valid,
  input  logic [11:0]                         smp_rx_i,
  input  logic [11:0]                         smp_rx_q,
  input  logic                                smp_rx_valid,

  // COMMANDS
  input  logic                                cmd_start,
  input  logic                                cmd_abort,
  input  logic [7:0]                          sweeps,
  input  logic                                mode_change,

  // INDIRECT WINDOW
  input  logic                                win_req,
  input  logic                                win_write,
  input  logic [2:0]                          win_target,
  input  logic [9:0]                          win_addr,
  input  logic [63:0]                         win_wdata,
  output logic                                win_ack,
  output logic                                win_err,
  output logic [63:0]                         win_rdata,

  // STATUS
  output logic                                busy,
  output logic [2:0]                          phase,
  output logic [7:0]                          found_delay,
  output logic [31:0]                         peak,
  output logic [31:0]                         ident_cycles,
  output logic                                ident_error,

  // COMMIT TO THE LIVE PATH
  output logic                                commit,
  output logic [7:0]                          commit_b,
  output logic [71:0]                         commit_w_i,
  output logic [71:0]                         commit_w_q,

  // LANES
  output logic [BUS_BITS-1:0]                 lane_operand_bus,
  output logic [LANES-1:0][COMMAND_BITS-1:0]  lane_command,
  input  logic [LANES-1:0][RESULT_BITS-1:0]   lane_result,
  input  logic [LANES-1:0]                    lane_result_valid
);

  // SEQUENCER
  logic        flush;
  logic        capture_start;
  logic        capture_done;
  logic        token_valid;
  logic        token_gram;
  logic [5:0]  token_pass;
  logic        token_load;
  logic        token_clear;
  logic        token_mac;
  logic        token_write;
  logic        stream_read;
  logic [9:0]  stream_rx_addr;
  logic [9:0]  stream_ref_addr;
  logic        peak_done;
  logic [16:0] mu;
  logic [3:0]  k;
  logic        solver_start;
  logic        solver_done;
  logic [1:0]  port_source;
  logic        window_pending;

  logic [LANES-1:0][63:0] result;
  logic [LANES-1:0][2:0]  result_tag;
  logic [LANES-1:0]       result_new;

  ec_sequencer #(.LANES(LANES)) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_start       (cmd_start),
    .cmd_abort       (cmd_abort),
    .mode_change     (mode_change),
    .window_pending  (window_pending),
    .flush           (flush),
    .capture_start   (capture_start),
    .capture_done    (capture_done),
    .token_valid     (token_valid),
    .token_gram      (token_gram),
    .token_pass      (token_pass),
    .token_load      (token_load),
    .token_clear     (token_clear),
    .token_mac       (token_mac),
    .token_write     (token_write),
    .stream_read     (stream_read),
    .stream_rx_addr  (stream_rx_addr),
    .stream_ref_addr (stream_ref_addr),
    .peak_done       (peak_done),
    .found_delay     (found_delay),
    .mu_word         (result[0]),
    .mu_word_valid   (result_new[0] && result_tag[0] == TAG_MU),
    .mu              (mu),
    .k               (k),
    .solver_start    (solver_start),
    .solver_done     (solver_done),
    .port_source     (port_source),
    .busy            (busy),
    .phase           (phase),
    .ident_error     (ident_error),
    .commit          (commit),
    .commit_b        (commit_b),
    .ident_cycles    (ident_cycles)
  );

  // CAPTURE RAMS
  logic        ref_select;
  logic        ref_write;
  logic [9:0]  ref_addr;
  logic [31:0] ref_wdata;
  logic [31:0] ref_rdata;
  logic        rx_select;
  logic        rx_write;
  logic [9:0]  rx_addr;
  logic [31:0] rx_wdata;
  logic [31:0] rx_rdata;
  logic        cap_valid;
  logic        cap_rx;

  ec_capture u_capture (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (capture_start),
    .stop            (flush),
    .done            (capture_done),
    .smp_ref_i       (smp_ref_i),
    .smp_ref_q       (smp_ref_q),
    .smp_ref_valid   (smp_ref_valid),
    .smp_rx_i        (smp_rx_i),
    .smp_rx_q        (smp_rx_q),
    .smp_rx_valid    (smp_rx_valid),
    .stream_valid    (stream_read),
    .stream_rx_addr  (stream_rx_addr),
    .stream_ref_addr (stream_ref_addr),
    .win_valid       (cap_valid),
    .win_rx          (cap_rx),
    .win_write       (win_write),
    .win_addr        (win_addr),
    .win_wdata       (win_wdata[31:0]),
    .ref_select      (ref_select),
    .ref_write       (ref_write),
    .ref_addr        (ref_addr),
    .ref_wdata       (ref_wdata),
    .rx_select       (rx_select),
    .rx_write        (rx_write),
    .rx_addr         (rx_addr),
    .rx_wdata        (rx_wdata)
  );

  ec_sram_1p_1024x32 u_cap_ref (
    .clk    (clk),
    .select (ref_select),
    .write  (ref_write),
    .addr   (ref_addr),
    .wdata  (ref_wdata),
    .rdata  (ref_rdata)
  );

  ec_sram_1p_1024x32 u_cap_rx (
    .clk    (clk),
    .select (rx_select),
    .write  (rx_write),
    .addr   (rx_addr),
    .wdata  (rx_wdata),
    .rdata  (rx_rdata)
  );

  // STREAM AND CUBIC BASIS
  logic [BUS_BITS-1:0]               stream_bus;
  logic [LANES-1:0][COMMAND_BITS-1:0] stream_commands;
  logic [LANES-1:0][2:0]              stream_tags;
  logic signed [11:0]                 peak_re;
  logic signed [11:0]                 peak_im;
  logic signed [24:0]                 square;

  ec_ident_stream #(.LANES(LANES)) u_stream (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .token_valid (token_valid),
    .token_gram  (token_gram),
    .token_pass  (token_pass),
    .token_load  (token_load),
    .token_clear (token_clear),
    .token_mac   (token_mac),
    .token_write (token_write),
    .ref_rdata   (ref_rdata),
    .rx_rdata    (rx_rdata),
    .mu          (mu),
    .k           (k),
    .peak_mode   (phase == 3'd2),
    .peak_re     (peak_re),
    .peak_im     (peak_im),
    .square      (square),
    .bus         (stream_bus),
    .commands    (stream_commands),
    .tags        (stream_tags)
  );

  // LANE PORT COLUMN
  logic [BUS_BITS-1:0]                solver_bus;
  logic [LANES-1:0][COMMAND_BITS-1:0] solver_commands;
  logic [LANES-1:0][2:0]              solver_tags;
  logic [BUS_BITS-1:0]                window_bus;
  logic [LANES-1:0][COMMAND_BITS-1:0] window_commands;
  logic [LANES-1:0][2:0]              window_tags;
  logic [LANES-1:0][2:0]              lane_tags;

  ec_ident_port #(.LANES(LANES)) u_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .source           (port_source),
    .stream_bus       (stream_bus),
    .stream_commands  (stream_commands),
    .stream_tags      (stream_tags),
    .solver_bus       (solver_bus),
    .solver_commands  (solver_commands),
    .solver_tags      (solver_tags),
    .window_bus       (window_bus),
    .window_commands  (window_commands),
    .window_tags      (window_tags),
    .lane_operand_bus (lane_operand_bus),
    .lane_command     (lane_command),
    .lane_tags        (lane_tags)
  );

  // LANE RESULTS
  logic [63:0] mux_out;
  logic [2:0]  mux_tag;
  logic        mux_valid;

  ec_bank_mux #(.LANES(LANES)) u_bank_mux (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (flush),
    .command_tags      (lane_tags),
    .lane_result       (lane_result),
    .lane_result_valid (lane_result_valid),
    .result            (result),
    .result_tag        (result_tag),
    .result_new        (result_new),
    .out               (mux_out),
    .out_tag           (mux_tag),
    .out_valid         (mux_valid)
  );

  // PEAK
  ec_peak_search u_peak (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (capture_start),
    .value_valid (mux_valid && mux_tag == TAG_LAG),
    .value       (mux_out),
    .norm_re     (peak_re),
    .norm_im     (peak_im),
    .square      (square),
    .done        (peak_done),
    .found_delay (found_delay),
    .peak        (peak)
  );

  // SOLVER
  // SWEEPS is taken at START, so a write during a run changes nothing.
  logic [7:0] run_sweeps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_sweeps <= '0;
    end else if (capture_start) begin
      run_sweeps <= sweeps;
    end
  end

  ec_solver #(.LANES(LANES)) u_solver (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .start           (solver_start),
    .sweeps          (run_sweeps),
    .mu              (mu),
    .k               (k),
    .done            (solver_done),
    .entry_value     (mux_out),
    .entry_valid     (mux_valid && mux_tag == TAG_ENTRY),
    .numerator       (result[0]),
    .numerator_valid (result_new[0] && result_tag[0] == TAG_NUMERATOR),
    .quotient        (result[1]),
    .quotient_valid  (result_new[1] && result_tag[1] == TAG_QUOTIENT),
    .bus             (solver_bus),
    .commands        (solver_commands),
    .tags            (solver_tags),
    .taps_i          (commit_w_i),
    .taps_q          (commit_w_q)
  );

  // WINDOW
  ec_ident_window #(.LANES(LANES)) u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .busy       (busy),
    .pending    (window_pending),
    .win_req    (win_req),
    .win_write  (win_write),
    .win_target (win_target),
    .win_addr   (win_addr),
    .win_wdata  (win_wdata),
    .win_ack    (win_ack),
    .win_err    (win_err),
    .win_rdata  (win_rdata),
    .cap_valid  (cap_valid),
    .cap_rx     (cap_rx),
    .ref_rdata  (ref_rdata),
    .rx_rdata   (rx_rdata),
    .bus        (window_bus),
    .commands   (window_commands),
    .tags       (window_tags),
    .bank_rdata (mux_out)
  );

endmodule
