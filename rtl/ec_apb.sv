// APB3 transfer state machine for the pclk registers and the core handshake.
module ec_apb #(
  parameter int TIMEOUT_CYCLES = 32
) (
  input  logic        clk,
  input  logic        rst_n,            // synchronous, from presetn

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [3:0]  page,             // paddr[11:8]
  input  logic [1:0]  byte_offset,      // paddr[1:0]
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // PCLK REGISTERS
  output logic        reg_write,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        access_hold,

  // CORE HANDSHAKE
  input  logic        core_reset,
  output logic        core_start,
  input  logic        core_idle,
  input  logic        core_response,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD_WAIT,
    CORE_WAIT
  } state_t;

  state_t                             state;
  logic                               launched;
  logic [$clog2(TIMEOUT_CYCLES)-1:0]  timer;
  logic                               taken;
  logic                               aligned;
  logic                               core_space;
  logic                               timeout;

  // DECODE
  // A transfer is taken at the end of its setup phase. One first seen in its
  // access phase had its setup phase inside the presetn synchronizer's delay
  // and is taken there. The access phase being answered is not taken again.
  // While presetn's copy holds this machine, nothing is written or launched.
  assign taken      = state == IDLE && psel && !(penable && pready);
  assign aligned    = byte_offset == 2'b00;
  assign core_space = page != 4'h0;
  assign timeout    = timer == $bits(timer)'(TIMEOUT_CYCLES - 1);

  assign reg_write = rst_n && psel && pwrite && aligned && !core_space && !access_hold
                     && (taken || state == HOLD_WAIT);

  always_comb begin
    core_start = 1'b0;
    if (rst_n && core_idle && !core_reset) begin
      if (state == IDLE) begin
        core_start = taken && aligned && core_space;
      end else if (state == CORE_WAIT) begin
        core_start = !launched && !timeout;
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      launched <= 1'b0;
      timer    <= '0;
      prdata   <= '0;
      pready   <= 1'b0;
      pslverr  <= 1'b0;
    end else begin
      prdata  <= '0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (taken) begin
            if (!aligned) begin
              pready  <= 1'b1;
              pslverr <= 1'b1;
            end else if (!core_space) begin
              if (access_hold) begin
                state <= HOLD_WAIT;
              end else begin
                pready  <= 1'b1;
                pslverr <= reg_error;
                prdata  <= pwrite ? '0 : reg_rdata;
              end
            end else if (core_reset) begin
              pready  <= 1'b1;
              pslverr <= 1'b1;
            end else begin
              state    <= CORE_WAIT;
              launched <= core_start;
              timer    <= '0;
            end
          end
        end
        HOLD_WAIT: begin
          if (!access_hold) begin
            state   <= IDLE;
            pready  <= 1'b1;
            pslverr <= reg_error;
            prdata  <= pwrite ? '0 : reg_rdata;
          end
        end
        default: begin
          if (launched && core_response) begin
            state   <= IDLE;
            pready  <= 1'b1;
            pslverr <= core_error;
            prdata  <= pwrite ? '0 : core_rdata;
          end else if (core_reset || timeout) begin
            state   <= IDLE;
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end else begin
            timer <= timer + 1'b1;
            if (core_start) begin
              launched <= 1'b1;
            end
          end
        end
      endcase
    end
  end

endmodule
