// Gauss-Seidel solver on the lanes: row scales, reciprocals of the diagonal, sweeps and back-translation.
module ec_solver
  import ec_pkg::*;
  import ec_lane_pkg::*;
  import ec_ident_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                flush,
  input  logic                                start,
  input  logic [7:0]                          sweeps,
  input  logic [16:0]                         mu,
  input  logic [3:0]                          k,
  output logic                                done,

  // BANK WORDS THROUGH THE BANK MUX
  input  logic [63:0]                         entry_value,
  input  logic                                entry_valid,

  // RESULTS OF LANE 0 AND LANE 1
  input  logic [63:0]                         numerator,
  input  logic                                numerator_valid,
  input  logic [63:0]                         quotient,
  input  logic                                quotient_valid,

  // TO THE LANE PORT COLUMN
  output logic [BUS_BITS-1:0]                 bus,
  output logic [LANES-1:0][COMMAND_BITS-1:0]  commands,
  output logic [LANES-1:0][2:0]               tags,

  // TAPS
  output logic [71:0]                         taps_i,
  output logic [71:0]                         taps_q
);

  // SCHEDULE
  // Reads of the 14 entries for the row scales, then of the 4 diagonals. A read
  // issued in cycle c is at the bank mux output in cycle c + 7.
  localparam int SCAN_READS = ENTRY_COUNT;
  localparam int DIAG_FIRST = SCAN_READS;
  localparam int DIV_START  = DIAG_FIRST + 4 + 7;
  localparam int DIV_CYCLES = 18;
  // The sweeps start before the divisions end: row i of the first sweep needs
  // its reciprocal at frame cycle 16, which the divider has delivered by then.
  localparam int SWEEP_START = DIV_START + 24;
  localparam int FRAME       = 12;

  localparam logic signed [17:0] ONE = 18'sd65536;

  logic       running;
  logic [6:0] setup;          // cycle within the set-up, up to SWEEP_START
  logic       in_setup;
  logic       in_frames;
  logic [3:0] frame_cycle;
  logic [1:0] row;            // tap updated by the current frame
  logic [7:0] sweep;          // equals sweeps in the closing frame
  logic       closing;

  assign closing = in_frames && sweep == sweeps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      in_setup    <= 1'b0;
      in_frames   <= 1'b0;
      setup       <= '0;
      frame_cycle <= '0;
      row         <= '0;
      sweep       <= '0;
    end else if (flush) begin
      running   <= 1'b0;
      in_setup  <= 1'b0;
      in_frames <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      in_setup    <= 1'b1;
      in_frames   <= 1'b0;
      setup       <= '0;
      frame_cycle <= '0;
      row         <= '0;
      sweep       <= '0;
    end else begin
      if (in_setup) begin
        setup <= setup + 7'd1;
        if (setup == 7'(SWEEP_START - 1)) begin
          in_setup  <= 1'b0;
          in_frames <= 1'b1;
        end
      end
      if (in_frames) begin
        if (frame_cycle == 4'(FRAME - 1) && closing) begin
          in_frames <= 1'b0;
        end else if (frame_cycle == 4'(FRAME - 1)) begin
          frame_cycle <= '0;
          row         <= row + 2'd1;
          if (row == 2'd3) begin
            sweep <= sweep + 8'd1;
          end
        end else begin
          frame_cycle <= frame_cycle + 4'd1;
        end
      end
      if (done) begin
        running <= 1'b0;
      end
    end
  end

  // ENTRY ORDER OF A ROW
  // The numerator starts with q[i], takes the two columns that do not depend
  // on the tap updated just before, and ends with the one that does.
  function automatic logic [2:0] column_of(input logic [1:0] i, input logic [1:0] slot);
    case ({i, slot})
      4'b00_00, 4'b01_00, 4'b10_00, 4'b11_00: return 3'd4;
      4'b00_01: return 3'd1;
      4'b00_10: return 3'd2;
      4'b00_11: return 3'd3;
      4'b01_01: return 3'd2;
      4'b01_10: return 3'd3;
      4'b01_11: return 3'd0;
      4'b10_01: return 3'd0;
      4'b10_10: return 3'd3;
      4'b10_11: return 3'd1;
      4'b11_01: return 3'd0;
      4'b11_10: return 3'd1;
      default:  return 3'd2;
    endcase
  endfunction

  function automatic logic [3:0] entry_of(input logic [2:0] i, input logic [2:0] j);
    if (j == 3'd4 || i <= j) begin
      return 4'(entry_index(int'(i), int'(j)));
    end
    return 4'(entry_index(int'(j), int'(i)));
  endfunction

  // READS
  logic       read_now;
  logic [3:0] read_entry;

  always_comb begin
    read_now   = 1'b0;
    read_entry = '0;
    if (in_setup && setup < 7'(SCAN_READS)) begin
      read_now   = 1'b1;
      read_entry = 4'(setup);
    end else if (in_setup && setup < 7'(DIAG_FIRST + 4)) begin
      read_now   = 1'b1;
      read_entry = entry_of(3'(setup - 7'(DIAG_FIRST)), 3'(setup - 7'(DIAG_FIRST)));
    end else if (in_frames && !closing && frame_cycle < 4'd4) begin
      read_now   = 1'b1;
      read_entry = entry_of({1'b0, row}, column_of(row, frame_cycle[1:0]));
    end
  end

  // ARRIVALS
  // Set-up arrivals are counted; in the frames the arrival in cycle 7 + x is the
  // entry read in cycle x of the same frame.
  logic [4:0] arrival;
  logic [2:0] arrival_row;
  logic [2:0] arrival_column;
  logic       arrival_scan;
  logic       arrival_diag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= '0;
    end else if (start) begin
      arrival <= '0;
    end else if (entry_valid && in_setup) begin
      arrival <= arrival + 5'd1;
    end
  end

  assign arrival_scan = in_setup && entry_valid && arrival < 5'(SCAN_READS);
  assign arrival_diag = in_setup && entry_valid && arrival >= 5'(SCAN_READS);

  always_comb begin
    if (in_setup) begin
      arrival_row    = 3'(arrival - 5'(SCAN_READS));
      arrival_column = 3'(arrival - 5'(SCAN_READS));
    end else begin
      arrival_row    = {1'b0, row};
      arrival_column = column_of(row, 2'(frame_cycle - 4'd7));
    end
  end

  // ROW SCALES
  // Each row is scaled by 2^-g so that its largest part has 17 magnitude bits.
  // A part counts with the exponent of its entry: 6 without the cubic term,
  // 0 with it, and k less in column 3.
  logic signed [31:0] value_re;
  logic signed [31:0] value_im;
  logic [31:0]        magnitude;
  logic [5:0]         length;
  logic [3:0]         entry_now;
  logic               cubic_now;

  assign value_re  = entry_value[63:32];
  assign value_im  = entry_value[31:0];
  assign magnitude = (value_re[31] ? ~value_re : value_re) | (value_im[31] ? ~value_im : value_im);

  always_comb begin
    length = 6'd0;
    for (int b = 0; b < 32; b++) begin
      if (magnitude[b]) begin
        length = 6'(b + 1);
      end
    end
  end

  // The mirrored entry of a row below the diagonal is the conjugate, and its
  // length must come from the negated imaginary part. A power of two changes
  // length under negation, and a stored -2^31 becomes 2^31 with 32 bits.
  logic signed [32:0] mirror_im;
  logic [32:0]        mirror_magnitude;
  logic [5:0]         mirror_length;

  assign mirror_im        = -33'(value_im);
  assign mirror_magnitude = {1'b0, value_re[31] ? ~value_re : value_re} | (mirror_im[32] ? ~mirror_im : mirror_im);

  always_comb begin
    mirror_length = 6'd0;
    for (int b = 0; b < 33; b++) begin
      if (mirror_magnitude[b]) begin
        mirror_length = 6'(b + 1);
      end
    end
  end

  assign entry_now = arrival_scan ? 4'(arrival) : entry_of(arrival_row, arrival_column);
  assign cubic_now = entry_cubic(int'(entry_now));

  function automatic logic signed [7:0] exponent_of(input logic cubic, input logic [2:0] column, input logic [3:0] scale_k);
    logic signed [7:0] exponent;
    exponent = cubic ? 8'sd0 : 8'sd6;
    if (column == 3'd3) begin
      exponent = exponent - 8'($signed({1'b0, scale_k}));
    end
    return exponent;
  endfunction

  logic signed [7:0] row_length [4];
  logic [3:0]        row_seen;
  logic [2:0]        scan_row;
  logic [2:0]        scan_column;
  logic              scan_valid;
  logic [2:0]        held_row;
  logic [2:0]        held_column;
  logic signed [7:0] held_first;     // for row held_row, column held_column
  logic signed [7:0] held_second;    // for row held_column, column held_row
  logic              held_first_live;
  logic              held_second_live;

  assign scan_row    = entry_row(int'(arrival));
  assign scan_column = entry_column(int'(arrival));

  // The lengths are registered before they meet the row maxima, so a scan
  // arrival counts two cycles later. q1 is the last entry scanned and touches
  // only row 1, whose diagonal arrives two cycles after it, so every row scale
  // is complete when its diagonal is normalized.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= arrival_scan && !flush && !start;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_scan) begin
      held_row         <= scan_row;
      held_column      <= scan_column;
      held_first       <= 8'(length) + exponent_of(cubic_now, scan_column, k);
      held_second      <= 8'(mirror_length) + exponent_of(cubic_now, scan_row, k);
      held_first_live  <= length != 6'd0;
      held_second_live <= mirror_length != 6'd0 && scan_column != 3'd4 && scan_column != scan_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_seen <= '0;
      for (int r = 0; r < 4; r++) begin
        row_length[r] <= '0;
      end
    end else if (start) begin
      row_seen <= '0;
    end else if (scan_valid) begin
      for (int r = 0; r < 4; r++) begin
        if (3'(r) == held_row && held_first_live && (!row_seen[r] || held_first > row_length[r])) begin
          row_seen[r]   <= 1'b1;
          row_length[r] <= held_first;
        end else if (3'(r) == held_column && held_second_live && (!row_seen[r] || held_second > row_length[r])) begin
          row_seen[r]   <= 1'b1;
          row_length[r] <= held_second;
        end
      end
    end
  end

  // NORMALIZE
  logic signed [7:0]  row_scale;
  logic signed [7:0]  count_now;
  logic               conj_now;
  logic signed [32:0] wide_re;
  logic signed [32:0] wide_im;
  logic signed [17:0] op_re;
  logic signed [17:0] op_im;

  assign row_scale = row_seen[arrival_row[1:0]] ? row_length[arrival_row[1:0]] - 8'sd17 : 8'sd0;
  assign count_now = row_scale - exponent_of(cubic_now, arrival_column, k);
  assign conj_now  = arrival_column != 3'd4 && arrival_row > arrival_column;
  assign wide_re   = 33'(value_re);
  assign wide_im   = conj_now ? -33'(value_im) : 33'(value_im);

  ec_ident_round_shift #(
    .IN_BITS    (33),
    .OUT_BITS   (18),
    .MAX_LEFT   (17),
    .MAX_RIGHT  (33),
    .COUNT_BITS (8)
  ) u_norm_re (
    .value   (wide_re),
    .count   (count_now),
    .shifted (op_re)
  );

  ec_ident_round_shift #(
    .IN_BITS    (33),
    .OUT_BITS   (18),
    .MAX_LEFT   (17),
    .MAX_RIGHT  (33),
    .COUNT_BITS (8)
  ) u_norm_im (
    .value   (wide_im),
    .count   (count_now),
    .shifted (op_im)
  );

  // DIAGONALS AND RECIPROCALS
  // A serial restoring divider forms floor((2^33 - 1) / (a 2^y)) in 17 steps,
  // one diagonal after another, 18 cycles each.
  logic signed [17:0] diagonal [4];
  logic [16:0]        mantissa [4];
  logic [4:0]         shift_y  [4];

  always_ff @(posedge clk) begin
    if (arrival_diag) begin
      diagonal[arrival_row[1:0]] <= op_re;
    end
  end

  logic [1:0]         div_index;
  logic [4:0]         div_step;
  logic               dividing;
  logic [17:0]        divisor;
  logic [18:0]        remainder;
  logic [16:0]        quotient_bits;
  logic               div_zero;
  logic [4:0]         div_length;
  logic signed [17:0] div_source;
  logic [18:0]        trial;

  assign div_source = diagonal[div_index];

  always_comb begin
    div_length = 5'd0;
    for (int b = 0; b < 17; b++) begin
      if (div_source[b]) begin
        div_length = 5'(b + 1);
      end
    end
  end

  assign trial = {remainder[17:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing  <= 1'b0;
      div_index <= '0;
      div_step  <= '0;
    end else if (flush || start) begin
      dividing  <= 1'b0;
      div_index <= '0;
      div_step  <= '0;
    end else if (in_setup && setup == 7'(DIV_START - 1)) begin
      dividing  <= 1'b1;
      div_index <= '0;
      div_step  <= '0;
    end else if (dividing) begin
      if (div_step == 5'(DIV_CYCLES - 1)) begin
        div_step  <= '0;
        div_index <= div_index + 2'd1;
        if (div_index == 2'd3) begin
          dividing <= 1'b0;
        end
      end else begin
        div_step <= div_step + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dividing && div_step == 5'd0) begin
      div_zero      <= div_source <= 18'sd0;
      divisor       <= 18'(div_source) << (5'd17 - div_length);
      remainder     <= 19'h0ffff;
      quotient_bits <= '0;
    end else if (dividing) begin
      if (trial >= {1'b0, divisor}) begin
        remainder     <= trial - {1'b0, divisor};
        quotient_bits <= {quotient_bits[15:0], 1'b1};
      end else begin
        remainder     <= trial;
        quotient_bits <= {quotient_bits[15:0], 1'b0};
      end
    end
  end

  // the last step's bit joins the quotient as it is stored
  logic [16:0] quotient_last;

  assign quotient_last = trial >= {1'b0, divisor} ? {quotient_bits[15:0], 1'b1} : {quotient_bits[15:0], 1'b0};

  always_ff @(posedge clk) begin
    if (dividing && div_step == 5'd0) begin
      shift_y[div_index] <= div_source <= 18'sd0 ? 5'd0 : 5'd17 - div_length;
    end
    if (dividing && div_step == 5'(DIV_CYCLES - 1)) begin
      mantissa[div_index] <= div_zero ? 17'd0 : quotient_last;
    end
  end

  // TAPS
  logic signed [17:0] tap_re [4];
  logic signed [17:0] tap_im [4];
  logic [1:0]         quotient_tap;     // tap that the quotient in flight updates
  logic [1:0]         numerator_row;
  logic signed [17:0] fresh_re;
  logic signed [17:0] fresh_im;

  function automatic logic signed [17:0] round_tap(input logic signed [31:0] product);
    logic signed [22:0] rounded;
    rounded = 23'((33'(product) + 33'sd512) >>> 10);
    if (rounded > 23'sd131071) begin
      return 18'sd131071;
    end
    if (rounded < -23'sd131072) begin
      return -18'sd131072;
    end
    return rounded[17:0];
  endfunction

  assign fresh_re = round_tap(quotient[63:32]);
  assign fresh_im = round_tap(quotient[31:0]);

  // A tap that the quotient arriving now updates is taken from it directly.
  logic [35:0] tap_slot [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (quotient_valid && quotient_tap == 2'(t)) begin
        tap_slot[t] = {fresh_re, fresh_im};
      end else begin
        tap_slot[t] = {tap_re[t], tap_im[t]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        tap_re[t] <= '0;
        tap_im[t] <= '0;
      end
    end else if (start) begin
      for (int t = 0; t < 4; t++) begin
        tap_re[t] <= '0;
        tap_im[t] <= '0;
      end
    end else if (quotient_valid && running) begin
      tap_re[quotient_tap] <= fresh_re;
      tap_im[quotient_tap] <= fresh_im;
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      taps_i[18*t +: 18] = tap_re[t];
      taps_q[18*t +: 18] = tap_im[t];
    end
  end

  // NUMERATOR TO OPERAND
  logic signed [5:0]  num_count;
  logic signed [17:0] num_re;
  logic signed [17:0] num_im;


  ec_ident_round_shift #(
    .IN_BITS    (32),
    .OUT_BITS   (18),
    .MAX_LEFT   (6),
    .MAX_RIGHT  (11),
    .COUNT_BITS (6)
  ) u_num_re (
    .value   (numerator[63:32]),
    .count   (num_count),
    .shifted (num_re)
  );

  ec_ident_round_shift #(
    .IN_BITS    (32),
    .OUT_BITS   (18),
    .MAX_LEFT   (6),
    .MAX_RIGHT  (11),
    .COUNT_BITS (6)
  ) u_num_im (
    .value   (numerator[31:0]),
    .count   (num_count),
    .shifted (num_im)
  );

  // COMMANDS AND BUS
  // Lane 0 forms the numerators from slots 0 and 1, lane 1 the quotients and
  // the back-translation from slots 2 and 3.
  logic          mac_now;
  logic          mac_last;
  logic          back_first;
  logic          back_last;
  logic [1:0]    mac_column;
  lane_command_t lane_0_mac;
  lane_command_t lane_1_mac;
  logic [35:0]   slot_0;
  logic [35:0]   slot_1;
  logic [35:0]   slot_2;
  logic [35:0]   slot_3;

  assign mac_now    = in_frames && !closing && frame_cycle >= 4'd7 && frame_cycle <= 4'd10;
  assign mac_last   = mac_now && frame_cycle == 4'd10;
  assign back_first = closing && frame_cycle == 4'd9;
  assign back_last  = closing && frame_cycle == 4'd10;
  assign mac_column = 2'(column_of(row, 2'(frame_cycle - 4'd7)));

  always_comb begin
    lane_0_mac          = '0;
    lane_0_mac.op       = OP_MAC;
    lane_0_mac.sel_a    = 2'd0;
    lane_0_mac.sel_b    = 2'd1;
    lane_0_mac.clear    = frame_cycle == 4'd7;
    lane_0_mac.subtract = frame_cycle != 4'd7;
    lane_0_mac.emit     = mac_last;
    lane_0_mac.scale    = SCALE_6;
    lane_1_mac          = '0;
    lane_1_mac.op       = OP_MAC;
    lane_1_mac.sel_a    = 2'd2;
    lane_1_mac.sel_b    = 2'd3;
    lane_1_mac.clear    = !back_last;
    lane_1_mac.subtract = back_last;
    lane_1_mac.emit     = !back_first;
    lane_1_mac.scale    = SCALE_6;
  end

  assign slot_0 = {op_re, op_im};
  assign slot_1 = frame_cycle == 4'd7 ? {ONE, 18'sd0} : tap_slot[mac_column];

  always_comb begin
    if (back_first) begin
      slot_2 = tap_slot[1];
      slot_3 = {ONE, 18'sd0};
    end else if (back_last) begin
      slot_2 = tap_slot[3];
      slot_3 = {1'b0, mu, 18'sd0};
    end else begin
      slot_2 = {num_re, num_im};
      slot_3 = {1'b0, mantissa[numerator_row], 18'sd0};
    end
  end

  assign bus = {slot_3, slot_2, slot_1, slot_0};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      commands[lane] = '0;
      tags[lane]     = TAG_NONE;
    end
    if (read_now) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (int'(read_entry) % LANES == lane) begin
          commands[lane] = {8'(GRAM_BASE + int'(read_entry) / LANES), 12'd0, OP_READ};
          tags[lane]     = TAG_ENTRY;
        end
      end
    end
    if (mac_now) begin
      commands[0] = lane_0_mac;
      tags[0]     = mac_last ? TAG_NUMERATOR : TAG_NONE;
    end
    if ((numerator_valid && running) || back_first || back_last) begin
      commands[1] = lane_1_mac;
      tags[1]     = back_first ? TAG_NONE : TAG_QUOTIENT;
    end
  end

  // The closing quotient, the back-translated w1, ends the run.
  logic back_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_row <= '0;
      num_count     <= '0;
      quotient_tap  <= '0;
      back_pending  <= 1'b0;
      done          <= 1'b0;
    end else begin
      done <= 1'b0;
      if (mac_last) begin
        numerator_row <= row;
        num_count     <= 6'sd11 - 6'($signed({1'b0, shift_y[row]}));
      end
      if (numerator_valid && running) begin
        quotient_tap <= numerator_row;
      end else if (back_last) begin
        quotient_tap <= 2'd1;
      end
      if (flush || start) begin
        back_pending <= 1'b0;
      end else if (back_last) begin
        back_pending <= 1'b1;
      end else if (back_pending && quotient_valid) begin
        back_pending <= 1'b0;
        done         <= 1'b1;
      end
    end
  end

endmodule
