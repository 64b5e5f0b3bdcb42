// Registers of the pclk domain: identification, clock select, status and interrupts.
module ec_apb_regs #(
  parameter int LANES       = 3,
  parameter int HOLD_CYCLES = 8
) (
  input  logic        clk,
  input  logic        rst_n,            // synchronous, from rst_n

  // ACCESS
  input  logic [5:0]  word,             // paddr[7:2]
  input  logic        pwrite,
  input  logic [3:0]  pwdata,
  input  logic        reg_write,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        access_hold,

  // CLOCKING AND STATUS
  output logic        clk_sel,
  input  logic        clk_a_on,
  input  logic        clk_b_on,
  input  logic        core_reset,

  // INTERRUPTS
  input  logic        event_commit,
  input  logic        event_track_limit,
  input  logic        event_ident_error,
  input  logic        event_out_clip,
  output logic        irq
);

  localparam logic [5:0] ADDR_ID         = 6'h00;
  localparam logic [5:0] ADDR_CTRL       = 6'h01;
  localparam logic [5:0] ADDR_STATUS     = 6'h02;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h03;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h04;

  localparam logic [31:0] ID_VALUE = {16'h5EC0, 8'h02, 8'(LANES)};

  logic [3:0]                      irq_status;
  logic [3:0]                      irq_enable;
  logic [3:0]                      irq_events;
  logic [1:0]                      core_up;       // core out of reset one and two cycles ago
  logic [$clog2(HOLD_CYCLES)-1:0]  hold;

  // Events count only once the core has been out of reset for two cycles.
  // A toggle that the core reset clears can reach this domain one cycle
  // after CORE_RESET falls, and it must not raise an interrupt.
  assign irq_events = {event_out_clip, event_ident_error, event_track_limit, event_commit}
                      & {4{!core_reset && core_up[0] && core_up[1]}};

  // READ AND DECODE
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (word)
      ADDR_ID: begin
        reg_rdata = ID_VALUE;
        reg_error = pwrite;
      end
      ADDR_CTRL: begin
        reg_rdata = {31'b0, clk_sel};
      end
      ADDR_STATUS: begin
        reg_rdata = {29'b0, core_reset, clk_b_on, clk_a_on};
        reg_error = pwrite;
      end
      ADDR_IRQ_STATUS: begin
        reg_rdata = {28'b0, irq_status};
      end
      ADDR_IRQ_ENABLE: begin
        reg_rdata = {28'b0, irq_enable};
      end
      default: begin
        reg_error = 1'b1;
      end
    endcase
  end

  // ACCESS HOLD
  // Every access is held with wait states while this domain's copy of rst_n
  // is low, and is answered once the copy is high.
  // CLK_SEL changes at most once in HOLD_CYCLES, counted from the previous
  // change or from the end of the reset. Faster changes could let the two mux
  // sides see opposite selects while both are off, so a CTRL write that comes
  // too soon is also held.
  assign access_hold = !rst_n || (pwrite && word == ADDR_CTRL && pwdata[0] != clk_sel && hold != 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_sel <= 1'b0;
      hold    <= $bits(hold)'(HOLD_CYCLES - 1);
    end else if (reg_write && word == ADDR_CTRL && pwdata[0] != clk_sel) begin
      clk_sel <= pwdata[0];
      hold    <= $bits(hold)'(HOLD_CYCLES - 1);
    end else if (hold != 0) begin
      hold <= hold - 1'b1;
    end
  end

  // INTERRUPTS
  // An event in the same cycle as a write-one-to-clear of its bit wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up    <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      core_up <= {core_up[0], !core_reset};
      if (reg_write && word == ADDR_IRQ_STATUS) begin
        irq_status <= (irq_status & ~pwdata) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      if (reg_write && word == ADDR_IRQ_ENABLE) begin
        irq_enable <= pwdata;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
