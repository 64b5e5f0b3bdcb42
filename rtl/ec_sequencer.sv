// Phase sequencer of one identification: capture, lag passes, peak, Gram passes, solve and commit.
module ec_sequencer
  import ec_pkg::*;
  import ec_ident_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_start,
  input  logic        cmd_abort,
  input  logic        mode_change,
  input  logic        window_pending,
  output logic        flush,

  // CAPTURE
  output logic        capture_start,
  input  logic        capture_done,

  // STREAM TOKENS
  output logic        token_valid,
  output logic        token_gram,
  output logic [5:0]  token_pass,
  output logic        token_load,
  output logic        token_clear,
  output logic        token_mac,
  output logic        token_write,
  output logic        stream_read,
  output logic [9:0]  stream_rx_addr,
  output logic [9:0]  stream_ref_addr,

  // PEAK, CUBIC SET-UP AND SOLVER
  input  logic        peak_done,
  input  logic [7:0]  found_delay,
  input  logic [63:0] mu_word,        // bank word of M00
  input  logic        mu_word_valid,
  output logic [16:0] mu,
  output logic [3:0]  k,
  output logic        solver_start,
  input  logic        solver_done,

  // STATUS
  output logic [1:0]  port_source,
  output logic        busy,
  output logic [2:0]  phase,
  output logic        ident_error,
  output logic        commit,
  output logic [7:0]  commit_b,
  output logic [31:0] ident_cycles
);

  localparam int LAG_PASSES  = (LAG_COUNT + LANES - 1) / LANES;
  localparam int GRAM_PASSES = (ENTRY_COUNT + LANES - 1) / LANES;
  localparam int N_START     = FIRST - PRIME;
  // The last Gram write reaches its bank 15 edges after its token; the solver's
  // first read reaches a bank two edges after its start.
  localparam int DRAIN       = 14;

  typedef enum logic [3:0] {
    IDLE,
    CAPTURE,
    SEARCH,
    PEAK_WAIT,
    GRAM,
    MU_WAIT,
    DRAIN_WAIT,
    SOLVE,
    COMMIT
  } state_t;

  state_t      state;
  logic [9:0]  n;
  logic        write_slot;      // the token after n = 1023 writes the banks
  logic [5:0]  pass;
  logic [7:0]  offset;          // reference address = n - offset
  logic [4:0]  drain_count;
  logic        mu_ready;
  logic [31:0] cycles;

  assign busy  = state != IDLE;
  assign flush = busy && (cmd_abort || mode_change);

  logic streaming;

  assign streaming = state == SEARCH || state == GRAM;

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      n           <= '0;
      write_slot  <= 1'b0;
      pass        <= '0;
      offset      <= '0;
      drain_count <= '0;
    end else if (flush) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_start && !window_pending) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (capture_done) begin
            state      <= SEARCH;
            n          <= 10'(N_START);
            write_slot <= 1'b0;
            pass       <= '0;
            offset     <= 8'(D_MIN);
          end
        end
        SEARCH, GRAM: begin
          if (!write_slot) begin
            n <= n + 10'd1;
            if (n == 10'd1023) begin
              write_slot <= 1'b1;
            end
          end else begin
            write_slot <= 1'b0;
            n          <= 10'(N_START);
            pass       <= pass + 6'd1;
            if (state == SEARCH) begin
              offset <= offset + 8'(LANES);
              if (pass == 6'(LAG_PASSES - 1)) begin
                state <= PEAK_WAIT;
              end
            end else if (pass == 6'd0) begin
              state <= MU_WAIT;
            end else if (pass == 6'(GRAM_PASSES - 1)) begin
              state       <= DRAIN_WAIT;
              drain_count <= '0;
            end
          end
        end
        PEAK_WAIT: begin
          if (peak_done) begin
            state  <= GRAM;
            pass   <= '0;
            offset <= found_delay - 8'd1;
          end
        end
        MU_WAIT: begin
          if (mu_ready) begin
            state <= GRAM;
          end
        end
        DRAIN_WAIT: begin
          drain_count <= drain_count + 5'd1;
          if (drain_count == 5'(DRAIN - 1)) begin
            state <= SOLVE;
          end
        end
        SOLVE: begin
          if (solver_done) begin
            state <= COMMIT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign capture_start = state == IDLE && cmd_start && !window_pending && !flush;
  assign solver_start  = state == DRAIN_WAIT && drain_count == 5'(DRAIN - 1) && !flush;

  // TOKENS
  assign token_valid     = streaming;
  assign token_gram      = state == GRAM;
  assign token_pass      = pass;
  assign token_write     = write_slot;
  assign token_load      = !write_slot && n == 10'(FIRST - 1);
  assign token_clear     = !write_slot && n == 10'(FIRST);
  assign token_mac       = !write_slot && n >= 10'(FIRST);
  assign stream_read     = streaming && !write_slot;
  assign stream_rx_addr  = n;
  assign stream_ref_addr = n - 10'(offset);

  // CUBIC SET-UP
  // mu = (M00 x 9) >> 16 is about twice the mean reference power; k scales the
  // cubic operand up by one bit for every halving of mu below 2^12.
  logic signed [31:0] m00;
  logic [35:0]        m00_times_9;
  logic [19:0]        mu_wide;
  logic [16:0]        mu_next;
  logic [4:0]         mu_length;

  assign m00         = mu_word[63:32];
  assign m00_times_9 = m00[31] ? 36'd0 : ({4'd0, m00} << 3) + {4'd0, m00};
  assign mu_wide     = m00_times_9[35:16];
  assign mu_next     = mu_wide > 20'h1ffff ? 17'h1ffff : mu_wide[16:0];

  always_comb begin
    mu_length = 5'd0;
    for (int b = 0; b < 17; b++) begin
      if (mu[b]) begin
        mu_length = 5'(b + 1);
      end
    end
  end

  logic mu_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu       <= '0;
      k        <= '0;
      mu_taken <= 1'b0;
      mu_ready <= 1'b0;
    end else if (capture_start || flush) begin
      mu       <= '0;
      k        <= '0;
      mu_taken <= 1'b0;
      mu_ready <= 1'b0;
    end else begin
      mu_taken <= mu_word_valid && state == MU_WAIT;
      if (mu_word_valid && state == MU_WAIT) begin
        mu <= mu_next;
      end
      if (mu_taken) begin
        k        <= mu_length >= 5'd13 ? 4'd0 : (mu_length <= 5'd1 ? 4'd12 : 4'(5'd13 - mu_length));
        mu_ready <= 1'b1;
      end
    end
  end

  // PORT SOURCE
  always_comb begin
    if (state == SOLVE || state == COMMIT) begin
      port_source = 2'd1;
    end else if (state == IDLE) begin
      port_source = 2'd2;
    end else begin
      port_source = 2'd0;
    end
  end

  // STATUS
  always_comb begin
    case (state)
      CAPTURE:                     phase = 3'd1;
      SEARCH, PEAK_WAIT:           phase = 3'd2;
      GRAM, MU_WAIT, DRAIN_WAIT:   phase = 3'd3;
      SOLVE:                       phase = 3'd4;
      COMMIT:                      phase = 3'd5;
      default:                     phase = 3'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles       <= '0;
      ident_cycles <= '0;
      ident_error  <= 1'b0;
      commit       <= 1'b0;
      commit_b     <= '0;
    end else begin
      ident_error <= flush;
      commit      <= state == SOLVE && solver_done && !flush;
      if (capture_start) begin
        cycles <= '0;
      end else if (busy) begin
        cycles <= cycles + 32'd1;
      end
      if (state == SOLVE && solver_done && !flush) begin
        ident_cycles <= cycles + 32'd1;
        commit_b     <= found_delay - 8'(LAG_OFFSET + 2);
      end
    end
  end

endmodule
