// Sample stream from the capture RAMs to the lane operand bus, with the lane commands of every pass.
module ec_ident_stream
  import ec_pkg::*;
  import ec_lane_pkg::*;
  import ec_ident_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                flush,

  // TOKEN, ONE PER STREAM SAMPLE, FROM THE SEQUENCER
  input  logic                                token_valid,
  input  logic                                token_gram,
  input  logic [5:0]                          token_pass,
  input  logic                                token_load,
  input  logic                                token_clear,
  input  logic                                token_mac,
  input  logic                                token_write,

  // CAPTURE RAM DATA, TWO EDGES AFTER THE READ
  input  logic [31:0]                         ref_rdata,
  input  logic [31:0]                         rx_rdata,

  // CUBIC-BASIS UNIT
  input  logic [16:0]                         mu,
  input  logic [3:0]                          k,
  input  logic                                peak_mode,
  input  logic signed [11:0]                  peak_re,
  input  logic signed [11:0]                  peak_im,
  output logic signed [24:0]                  square,

  // TO THE LANE PORT COLUMN
  output logic [BUS_BITS-1:0]                 bus,
  output logic [LANES-1:0][COMMAND_BITS-1:0]  commands,
  output logic [LANES-1:0][2:0]               tags
);

  localparam int DEPTH = 9;   // token stages up to the bus

  typedef struct packed {
    logic       valid;
    logic       gram;
    logic [5:0] pass;
    logic       load;
    logic       clear;
    logic       mac;
    logic       write;
  } token_t;

  // TOKEN PIPELINE
  token_t token_in;
  token_t token_pipe [1:DEPTH];

  assign token_in = '{valid: token_valid, gram: token_gram, pass: token_pass, load: token_load,
                      clear: token_clear, mac: token_mac, write: token_write};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= DEPTH; s++) begin
        token_pipe[s] <= '0;
      end
    end else if (flush) begin
      for (int s = 1; s <= DEPTH; s++) begin
        token_pipe[s] <= '0;
      end
    end else begin
      token_pipe[1] <= token_in;
      for (int s = 2; s <= DEPTH; s++) begin
        token_pipe[s] <= token_pipe[s-1];
      end
    end
  end

  // SAMPLES
  // Stage 4 takes the RAM words, stage 5 feeds the cubic-basis unit, and the
  // reference is delayed to stage 9 to meet its cubic operand.
  logic [23:0] ref_stage [4:8];
  logic [23:0] rx_stage  [4:9];

  always_ff @(posedge clk) begin
    ref_stage[4] <= {ref_rdata[27:16], ref_rdata[11:0]};
    rx_stage[4]  <= {rx_rdata[27:16], rx_rdata[11:0]};
    for (int s = 5; s <= 8; s++) begin
      ref_stage[s] <= ref_stage[s-1];
    end
    for (int s = 5; s <= 9; s++) begin
      rx_stage[s] <= rx_stage[s-1];
    end
  end

  // REFERENCE SHIFT REGISTER
  // Consecutive tokens of a pass carry consecutive samples, so x0, x1 and x2 of
  // the Gram build and the three lags of a lag pass are its three taps.
  logic [23:0] tap_0;
  logic [23:0] tap_1;
  logic [23:0] tap_2;

  always_ff @(posedge clk) begin
    tap_0 <= ref_stage[8];
    tap_1 <= tap_0;
    tap_2 <= tap_1;
  end

  // CUBIC OPERAND
  // The unit's output for the sample of token n arrives with token n at stage 9,
  // one register early for the centre sample, which is that of token n - 1.
  logic signed [11:0] cubic_in_i;
  logic signed [11:0] cubic_in_q;
  logic signed [17:0] cubic_i;
  logic signed [17:0] cubic_q;
  logic [35:0]        cubic_slot;

  logic peak_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_select <= 1'b0;
    end else begin
      peak_select <= peak_mode;
    end
  end

  assign cubic_in_i = peak_select ? peak_re : ref_stage[5][23:12];
  assign cubic_in_q = peak_select ? peak_im : ref_stage[5][11:0];

  ec_cubic_basis u_cubic (
    .clk    (clk),
    .in_i   (cubic_in_i),
    .in_q   (cubic_in_q),
    .mu     (mu),
    .k      (k),
    .square (square),
    .c_i    (cubic_i),
    .c_q    (cubic_q)
  );

  always_ff @(posedge clk) begin
    cubic_slot <= {cubic_i, cubic_q};
  end

  // OPERANDS
  function automatic logic [35:0] operand(input logic [23:0] sample);
    return {sample[23:12], 6'b0, sample[11:0], 6'b0};
  endfunction

  logic [35:0] op_x0;
  logic [35:0] op_x1;
  logic [35:0] op_x2;
  logic [35:0] op_r;

  assign op_x0 = operand(tap_0);
  assign op_x1 = operand(tap_1);
  assign op_x2 = operand(tap_2);
  assign op_r  = operand(rx_stage[9]);

  // PASS MODES
  // A Gram pass with q0 or q1 carries rx in slot 3, one with q2 or q3 in slot 0.
  token_t tk;
  logic   mode_r3;
  logic   mode_r0;

  assign tk      = token_pipe[DEPTH];
  assign mode_r3 = tk.gram && (int'(tk.pass) == 12 / LANES || int'(tk.pass) == 13 / LANES);
  assign mode_r0 = tk.gram && (int'(tk.pass) == 10 / LANES || int'(tk.pass) == 11 / LANES);

  function automatic logic [1:0] slot_of(input logic [2:0] source, input logic r_in_3);
    case (source)
      SRC_X0:  return 2'd0;
      SRC_X1:  return 2'd1;
      SRC_X2:  return 2'd2;
      SRC_C:   return 2'd3;
      default: return r_in_3 ? 2'd3 : 2'd0;
    endcase
  endfunction

  // BUS
  always_comb begin
    if (!tk.gram) begin
      bus = {op_x2, op_x1, op_x0, op_r};
    end else if (mode_r3) begin
      bus = {op_r, op_x2, op_x1, op_x0};
    end else if (mode_r0) begin
      bus = {cubic_slot, op_x2, op_x1, op_r};
    end else begin
      bus = {cubic_slot, op_x2, op_x1, op_x0};
    end
  end

  // LANE COMMANDS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_command_t command;
    logic [2:0]    tag;
    logic [7:0]    entry;
    logic          active;

    assign entry  = 8'(tk.pass * LANES + lane);
    assign active = tk.valid && (tk.gram ? entry < 8'(ENTRY_COUNT) : entry < 8'(LAG_COUNT));

    always_comb begin
      command = '0;
      tag     = TAG_NONE;
      if (active && tk.write) begin
        command.op      = OP_WRITE;
        command.address = tk.gram ? 8'(GRAM_BASE) + 8'(tk.pass) : 8'(tk.pass);
        command.scale   = tk.gram && entry_cubic(int'(entry)) ? SCALE_2 : SCALE_8;
        if (!tk.gram) begin
          tag = TAG_LAG;
        end else if (entry == 8'd0) begin
          tag = TAG_MU;
        end
      end else if (active && tk.mac) begin
        command.op    = OP_MAC;
        command.conj  = 1'b1;
        command.pre   = 1'b1;
        command.clear = tk.clear;
        if (tk.gram) begin
          command.sel_a = slot_of(entry_a(int'(entry)), mode_r3);
          command.sel_b = slot_of(entry_b(int'(entry)), mode_r3);
        end else begin
          command.sel_a   = 2'd0;
          command.sel_b   = lane < 3 ? 2'(lane + 1) : 2'd3;
          command.delay_b = lane == 3;
        end
      end else if (active && tk.load && !tk.gram && lane == 3) begin
        command.op    = OP_LOAD;
        command.sel_b = 2'd3;
      end
    end

    assign commands[lane] = command;
    assign tags[lane]     = tag;
  end

endmodule
