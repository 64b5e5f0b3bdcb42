// Core-domain register block behind the APB handshake.
module ec_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS
  input  logic        access,           // one cycle
  input  logic        access_write,
  input  logic [9:0]  access_addr,      // word address, paddr[11:2]
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // MODE
  input  logic        clk_sel,          // CTRL.CLK_SEL, synchronized
  output logic        mode_change,

  // LIVE PATH CONFIGURATION
  output logic        ec_enable,
  output logic        lms_enable,
  output logic        track_enable,
  output logic [3:0]  lms_shift,
  output logic [3:0]  track_shift,
  output logic [7:0]  track_hyst,
  output logic        tap_wr,
  output logic [2:0]  tap_wr_index,
  output logic [17:0] tap_wr_data,
  output logic        bulk_wr,
  output logic [7:0]  bulk_b,
  output logic [2:0]  bulk_s,

  // LIVE PATH STATUS
  input  logic [71:0] tap_i,
  input  logic [71:0] tap_q,
  input  logic [7:0]  live_b,
  input  logic [2:0]  live_s,
  input  logic [15:0] live_mu,
  input  logic        frozen,

  // IDENTIFICATION
  output logic        cmd_start,
  output logic        cmd_abort,
  output logic [7:0]  sweeps,
  output logic        win_req,
  output logic        win_write,
  output logic [2:0]  win_target,
  output logic [9:0]  win_addr,
  output logic [63:0] win_wdata,
  input  logic        win_ack,
  input  logic        win_err,
  input  logic [63:0] win_rdata,
  input  logic        busy,
  input  logic [2:0]  phase,
  input  logic [7:0]  found_delay,
  input  logic [31:0] peak,
  input  logic [31:0] ident_cycles,
  input  logic        commit
);

  localparam logic [9:0] ADDR_CORE_CTRL    = 10'h040;
  localparam logic [9:0] ADDR_CMD          = 10'h041;
  localparam logic [9:0] ADDR_CORE_STATUS  = 10'h042;
  localparam logic [9:0] ADDR_SWEEPS       = 10'h043;
  localparam logic [9:0] ADDR_BULK         = 10'h044;
  localparam logic [9:0] ADDR_MU           = 10'h045;
  localparam logic [9:0] ADDR_PEAK         = 10'h046;
  localparam logic [9:0] ADDR_IDENT_CYCLES = 10'h047;
  localparam logic [9:0] ADDR_TAP_FIRST    = 10'h048;
  localparam logic [9:0] ADDR_TAP_LAST     = 10'h04F;
  localparam logic [9:0] ADDR_WIN_CTRL     = 10'h080;
  localparam logic [9:0] ADDR_WIN_DATA0    = 10'h081;
  localparam logic [9:0] ADDR_WIN_DATA1    = 10'h082;

  localparam logic [3:0] LMS_SHIFT_DEFAULT   = 4'd7;
  localparam logic [3:0] TRACK_SHIFT_DEFAULT = 4'd9;
  localparam logic [7:0] TRACK_HYST_DEFAULT  = 8'd16;
  localparam logic [7:0] SWEEPS_DEFAULT      = 8'd32;

  logic        committed;
  logic [9:0]  window_addr;
  logic [2:0]  window_target;
  logic [31:0] window_high;
  logic        window_busy;
  logic        window_start;
  logic        is_tap;
  logic [2:0]  tap_index;
  logic [17:0] tap_value;
  logic        bulk_valid;
  logic [31:0] read_data;
  logic        decode_error;
  logic        clk_sel_last;

  assign is_tap       = access_addr >= ADDR_TAP_FIRST && access_addr <= ADDR_TAP_LAST;
  assign tap_index    = access_addr[2:0];
  assign tap_value    = tap_index[0] ? tap_q[18 * tap_index[2:1] +: 18]
                                     : tap_i[18 * tap_index[2:1] +: 18];
  assign bulk_valid   = access_wdata[7:0] != 8'd0 && access_wdata[10:8] <= 3'd4;
  assign window_start = access && access_addr == ADDR_WIN_DATA0;

  // READ AND DECODE
  always_comb begin
    read_data    = '0;
    decode_error = 1'b0;
    if (is_tap) begin
      read_data = 32'(signed'(tap_value));
    end else begin
      case (access_addr)
        ADDR_CORE_CTRL: begin
          read_data = {8'b0, track_hyst, 4'b0, track_shift, lms_shift, 1'b0, track_enable, lms_enable, ec_enable};
        end
        ADDR_CMD: begin
          read_data = '0;
        end
        ADDR_CORE_STATUS: begin
          read_data    = {16'b0, found_delay, 2'b0, frozen, committed, phase, busy};
          decode_error = access_write;
        end
        ADDR_SWEEPS: begin
          read_data = {24'b0, sweeps};
        end
        ADDR_BULK: begin
          read_data    = {21'b0, live_s, live_b};
          decode_error = access_write && !bulk_valid;
        end
        ADDR_MU: begin
          read_data    = {16'b0, live_mu};
          decode_error = access_write;
        end
        ADDR_PEAK: begin
          read_data    = peak;
          decode_error = access_write;
        end
        ADDR_IDENT_CYCLES: begin
          read_data    = ident_cycles;
          decode_error = access_write;
        end
        ADDR_WIN_CTRL: begin
          read_data = {17'b0, window_target, 2'b0, window_addr};
        end
        ADDR_WIN_DATA0: begin
          read_data = '0;
        end
        ADDR_WIN_DATA1: begin
          read_data = window_high;
        end
        default: begin
          decode_error = 1'b1;
        end
      endcase
    end
  end

  // RESPONSE
  // Window data accesses finish when the identification engine answers;
  // every other access finishes in its own cycle.
  always_comb begin
    if (window_busy) begin
      access_done  = win_ack;
      access_rdata = win_write ? '0 : win_rdata[31:0];
      access_error = win_err;
    end else begin
      access_done  = access && !window_start;
      access_rdata = access_write ? '0 : read_data;
      access_error = decode_error;
    end
  end

  // REGISTER WRITES
  logic write_ok;

  assign write_ok = access && access_write && !decode_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ec_enable     <= 1'b0;
      lms_enable    <= 1'b0;
      track_enable  <= 1'b0;
      lms_shift     <= LMS_SHIFT_DEFAULT;
      track_shift   <= TRACK_SHIFT_DEFAULT;
      track_hyst    <= TRACK_HYST_DEFAULT;
      sweeps        <= SWEEPS_DEFAULT;
      window_addr   <= '0;
      window_target <= '0;
    end else if (write_ok) begin
      case (access_addr)
        ADDR_CORE_CTRL: begin
          ec_enable    <= access_wdata[0];
          lms_enable   <= access_wdata[1];
          track_enable <= access_wdata[2];
          lms_shift    <= access_wdata[7:4];
          track_shift  <= access_wdata[11:8];
          track_hyst   <= access_wdata[23:16];
        end
        ADDR_SWEEPS: begin
          sweeps <= access_wdata[7:0];
        end
        ADDR_WIN_CTRL: begin
          window_addr   <= access_wdata[9:0];
          window_target <= access_wdata[14:12];
        end
        default: begin
        end
      endcase
    end
  end

  // COMMAND, TAP AND BULK PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start    <= 1'b0;
      cmd_abort    <= 1'b0;
      tap_wr       <= 1'b0;
      tap_wr_index <= '0;
      tap_wr_data  <= '0;
      bulk_wr      <= 1'b0;
      bulk_b       <= '0;
      bulk_s       <= '0;
    end else begin
      cmd_start <= write_ok && access_addr == ADDR_CMD && access_wdata[0] && !access_wdata[1];
      cmd_abort <= write_ok && access_addr == ADDR_CMD && access_wdata[1];
      tap_wr    <= write_ok && is_tap;
      bulk_wr   <= write_ok && access_addr == ADDR_BULK;
      if (write_ok && is_tap) begin
        tap_wr_index <= tap_index;
        tap_wr_data  <= access_wdata[17:0];
      end
      if (write_ok && access_addr == ADDR_BULK) begin
        bulk_b <= access_wdata[7:0];
        bulk_s <= access_wdata[10:8];
      end
    end
  end

  // INDIRECT WINDOW
  // A WIN_DATA1 write and the high half of a bank fetch share one register.
  // The capture RAMs are 32 bits wide and leave it as it is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_busy <= 1'b0;
      window_high <= '0;
      win_req     <= 1'b0;
      win_write   <= 1'b0;
      win_target  <= '0;
      win_addr    <= '0;
      win_wdata   <= '0;
    end else begin
      win_req <= window_start;
      if (window_start) begin
        window_busy <= 1'b1;
        win_write   <= access_write;
        win_target  <= window_target;
        win_addr    <= window_addr;
        win_wdata   <= {window_high, access_wdata};
      end else if (window_busy && win_ack) begin
        window_busy <= 1'b0;
        if (!win_write && !win_err && win_target >= 3'd2) begin
          window_high <= win_rdata[63:32];
        end
      end else if (write_ok && access_addr == ADDR_WIN_DATA1) begin
        window_high <= access_wdata;
      end
    end
  end

  // MODE CHANGE AND COMMIT STATUS
  // COMMITTED is cleared by the registered mode change, the same cycle that
  // sets FROZEN in the live path, and a commit in that cycle leaves it clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_sel_last <= 1'b0;
      mode_change  <= 1'b0;
      committed    <= 1'b0;
    end else begin
      clk_sel_last <= clk_sel;
      mode_change  <= clk_sel != clk_sel_last;
      if (mode_change) begin
        committed <= 1'b0;
      end else if (commit) begin
        committed <= 1'b1;
      end
    end
  end

endmodule
