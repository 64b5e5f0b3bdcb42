// One complex multiply-accumulate lane with its accumulator bank and clock gate.
module ec_lane
  import ec_lane_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    scan_in,
  output logic                    scan_out,
  input  logic [BUS_BITS-1:0]     operand_bus,
  input  logic [COMMAND_BITS-1:0] command,
  output logic [RESULT_BITS-1:0]  result,
  output logic                    result_valid
);

  lane_command_t cmd;
  assign cmd = command;

  assign scan_out = 1'b0;

  // CLOCK GATE
  logic gclk;
  logic active;

  ec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // OPERAND SELECT
  logic signed [OPERAND_BITS-1:0] slot_re [SLOT_COUNT];
  logic signed [OPERAND_BITS-1:0] slot_im [SLOT_COUNT];

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      slot_re[s] = operand_bus[SLOT_BITS*s+OPERAND_BITS +: OPERAND_BITS];
      slot_im[s] = operand_bus[SLOT_BITS*s +: OPERAND_BITS];
    end
  end

  logic is_mac;
  logic is_load;
  logic is_write;
  logic is_read;
  logic is_store;

  assign is_mac   = cmd.op == OP_MAC;
  assign is_load  = cmd.op == OP_LOAD;
  assign is_write = cmd.op == OP_WRITE;
  assign is_read  = cmd.op == OP_READ;
  assign is_store = cmd.op == OP_STORE;

  logic signed [OPERAND_BITS-1:0] b_now_re;
  logic signed [OPERAND_BITS-1:0] b_now_im;
  logic signed [OPERAND_BITS-1:0] b_held_re;   // slot sel_b at the last LOAD or MAC
  logic signed [OPERAND_BITS-1:0] b_held_im;

  assign b_now_re = slot_re[cmd.sel_b];
  assign b_now_im = slot_im[cmd.sel_b];

  // STAGE 0, INPUT REGISTERS
  // conj(B) is formed here by negating the imaginary part into 19 bits, so that
  // stage 1 is one plain complex product whatever the command. The operand and
  // product registers load on every cycle without an enable, because only a MAC
  // reads them in the next stage.
  logic signed [OPERAND_BITS-1:0] a0_re;
  logic signed [OPERAND_BITS-1:0] a0_im;
  logic signed [OPERAND_BITS-1:0] b0_re;
  logic signed [OPERAND_BITS:0]   b0_im;
  logic signed [OPERAND_BITS-1:0] b_pick_re;
  logic signed [OPERAND_BITS-1:0] b_pick_im;
  logic       s0_mac;
  logic       s0_write;
  logic       s0_pre;
  logic       s0_clear;
  logic       s0_subtract;
  logic       s0_emit;
  logic [1:0] s0_scale;
  logic [7:0] s0_address;

  assign b_pick_re = cmd.delay_b ? b_held_re : b_now_re;
  assign b_pick_im = cmd.delay_b ? b_held_im : b_now_im;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s0_mac   <= 1'b0;
      s0_write <= 1'b0;
    end else begin
      s0_mac   <= is_mac;
      s0_write <= is_write;
    end
  end

  always_ff @(posedge gclk) begin
    s0_pre      <= cmd.pre;
    s0_clear    <= cmd.clear;
    s0_subtract <= cmd.subtract;
    s0_emit     <= cmd.emit;
    s0_scale    <= cmd.scale;
    s0_address  <= cmd.address;
    a0_re       <= slot_re[cmd.sel_a];
    a0_im       <= slot_im[cmd.sel_a];
    b0_re       <= b_pick_re;
    b0_im       <= cmd.conj ? -19'(b_pick_im) : 19'(b_pick_im);
  end

  always_ff @(posedge gclk) begin
    if (is_mac || is_load) begin
      b_held_re <= b_now_re;
      b_held_im <= b_now_im;
    end
  end

  // STAGE 1, PRODUCT
  // Three real multipliers instead of four: with A = a + jb and B = c + jd,
  // re = c (a + b) - b (c + d) and im = c (a + b) - a (c - d).
  logic signed [OPERAND_BITS:0] a_sum;
  logic signed [OPERAND_BITS:0] b_sum;          // c + d
  logic signed [OPERAND_BITS:0] b_difference;   // c - d
  logic signed [36:0]           shared_product; // c (a + b)
  logic signed [36:0]           sum_re;
  logic signed [36:0]           sum_im;
  logic signed [36:0]           round_term;

  assign a_sum        = 19'(a0_re) + 19'(a0_im);
  assign b_sum        = 19'(b0_re) + b0_im;
  assign b_difference = 19'(b0_re) - b0_im;

  // Each part is one sum of two products, with the rounding constant in the
  // same adder tree.
  assign shared_product = b0_re * a_sum;
  assign round_term     = s0_pre ? 37'sd32 : 37'sd0;
  assign sum_re         = shared_product - a0_im * b_sum + round_term;
  assign sum_im         = shared_product - a0_re * b_difference + round_term;

  logic signed [36:0] p_re;
  logic signed [36:0] p_im;
  logic       s1_mac;
  logic       s1_write;
  logic       s1_clear;
  logic       s1_subtract;
  logic       s1_emit;
  logic [1:0] s1_scale;
  logic [7:0] s1_address;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_mac   <= 1'b0;
      s1_write <= 1'b0;
    end else begin
      s1_mac   <= s0_mac;
      s1_write <= s0_write;
    end
  end

  always_ff @(posedge gclk) begin
    s1_clear    <= s0_clear;
    s1_subtract <= s0_subtract;
    s1_emit     <= s0_emit;
    s1_scale    <= s0_scale;
    s1_address  <= s0_address;
    p_re        <= s0_pre ? sum_re >>> 6 : sum_re;
    p_im        <= s0_pre ? sum_im >>> 6 : sum_im;
  end

  // STAGE 2, ACCUMULATE
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic signed [39:0] term_re;
  logic signed [39:0] term_im;

  assign base_re = s1_clear ? 40'sd0 : acc_re;
  assign base_im = s1_clear ? 40'sd0 : acc_im;
  assign term_re = s1_subtract ? -40'(p_re) : 40'(p_re);
  assign term_im = s1_subtract ? -40'(p_im) : 40'(p_im);

  logic       s2_emit;
  logic       s2_write;
  logic [1:0] s2_scale;
  logic [7:0] s2_address;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_emit  <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s2_emit  <= s1_mac && s1_emit;
      s2_write <= s1_write;
    end
  end

  always_ff @(posedge gclk) begin
    s2_scale   <= s1_scale;
    s2_address <= s1_address;
    if (s1_mac) begin
      acc_re <= base_re + term_re;
      acc_im <= base_im + term_im;
    end
  end

  // STAGE 3, SCALE AND SATURATE
  logic [31:0] scaled_re;
  logic [31:0] scaled_im;

  ec_lane_scale u_scale_re (
    .value  (acc_re),
    .scale  (s2_scale),
    .scaled (scaled_re)
  );

  ec_lane_scale u_scale_im (
    .value  (acc_im),
    .scale  (s2_scale),
    .scaled (scaled_im)
  );

  // BANK PORT
  // A WRITE reaches the bank from stage 3 and wins over a READ or STORE at the
  // input, which the sequencer never issues into that cycle.
  logic        bank_select;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata;
  logic [63:0] store_word;
  logic        read_0;
  logic        read_1;
  logic        read_2;

  assign store_word = {operand_bus[33:18], operand_bus[15:0], operand_bus[69:54], operand_bus[51:36]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= 1'b0;
      bank_write  <= 1'b0;
      read_0      <= 1'b0;
      read_1      <= 1'b0;
      read_2      <= 1'b0;
    end else begin
      bank_select <= s2_write || is_read || is_store;
      bank_write  <= s2_write || is_store;
      read_0      <= is_read && !s2_write;
      read_1      <= read_0;
      read_2      <= read_1;
    end
  end

  always_ff @(posedge gclk) begin
    if (s2_write) begin
      bank_address <= s2_address;
      bank_wdata   <= {scaled_re, scaled_im};
    end else begin
      bank_address <= cmd.address;
      bank_wdata   <= store_word;
    end
  end

  ec_sram_1p_256x64 u_bank (
    .clk    (gclk),
    .select (bank_select),
    .write  (bank_write),
    .addr   (bank_address),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata)
  );

  // RESULT
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      result       <= '0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= s2_write || s2_emit || read_2;
      if (s2_write || s2_emit) begin
        result <= {scaled_re, scaled_im};
      end else if (read_2) begin
        result <= bank_rdata;
      end
    end
  end

  // The gate stays open while any command is in flight, so every stage flag
  // has returned to zero by the time the clock stops.
  assign active = cmd.op != OP_NONE || s0_mac || s0_write || s1_mac || s1_write
                  || s2_emit || s2_write || bank_select || read_0 || read_1 || read_2 || result_valid;

endmodule
