// Four-state run in which no control output may be unknown after reset.
`timescale 1ns / 1ps

module sentosa_ec_xcheck_tb;

  // CLOCKS
  localparam realtime PERIOD_A    = 9.765625;
  localparam realtime PERIOD_B    = 13.0208333;
  localparam realtime PERIOD_PCLK = 40.0;
  localparam realtime PERIOD_SCAN = 50.0;

  // RESET SEQUENCE
  // The reset is held for the specification's minimum low time, and checking
  // starts at the bound for CORE_RESET to clear.
  localparam realtime RESET_LOW    = 160.0;
  localparam realtime RESET_SETTLE = 210.0;

  // REGISTERS
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] CORE_CTRL   = 12'h100;
  localparam logic [11:0] CMD         = 12'h104;
  localparam logic [11:0] W1_I        = 12'h128;

  // Cycles of the selected clock checked in each selection, at least.
  localparam int CHECK_CYCLES = 2000;

  // The product's lane count, which ID must read (+lanes=N)
  int lanes;

  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [11:0] cv_ref_i = '0;
  logic [11:0] cv_ref_q = '0;
  logic        cv_ref_valid = 1'b0;
  logic [11:0] cv_rx_i = '0;
  logic [11:0] cv_rx_q = '0;
  logic        cv_rx_valid = 1'b0;
  logic [13:0] cv_out_i;
  logic [13:0] cv_out_q;
  logic        cv_out_valid;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  sentosa_ec dut (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .cv_ref_i     (cv_ref_i),
    .cv_ref_q     (cv_ref_q),
    .cv_ref_valid (cv_ref_valid),
    .cv_rx_i      (cv_rx_i),
    .cv_rx_q      (cv_rx_q),
    .cv_rx_valid  (cv_rx_valid),
    .cv_out_i     (cv_out_i),
    .cv_out_q     (cv_out_q),
    .cv_out_valid (cv_out_valid),
    .pclk         (pclk),
    .presetn      (presetn),
    .rst_n        (rst_n),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCK GENERATION
  // Offsets keep the four clocks' edges apart at the start.
  initial begin
    #1.1;
    forever #(PERIOD_A / 2.0) clk_a = !clk_a;
  end

  initial begin
    #2.3;
    forever #(PERIOD_B / 2.0) clk_b = !clk_b;
  end

  initial begin
    #3.7;
    forever #(PERIOD_PCLK / 2.0) pclk = !pclk;
  end

  initial begin
    #4.9;
    forever #(PERIOD_SCAN / 2.0) scan_clk = !scan_clk;
  end

  // CONVERTER STIMULUS
  // Samples change on the falling edge of the clock that the bench has
  // selected, half a period away from the edge that takes them.
  logic selected = 1'b0;    // 0 clk_a, 1 clk_b, as last written to CTRL

  task automatic next_sample();
    cv_ref_i = 12'($urandom);
    cv_ref_q = 12'($urandom);
    cv_rx_i = 12'($urandom);
    cv_rx_q = 12'($urandom);
    cv_ref_valid = ($urandom % 8) != 0;
    cv_rx_valid = ($urandom % 8) != 0;
  endtask

  always @(negedge clk_a) begin
    if (!selected) begin
      next_sample();
    end
  end

  always @(negedge clk_b) begin
    if (selected) begin
      next_sample();
    end
  end

  // OUTPUT CHECK
  bit          checking = 1'b0;
  bit          out_valid_seen = 1'b0;   // cv_out_valid has been high since reset
  int unsigned failures = 0;
  int unsigned cycles_checked [2];
  int unsigned valid_outputs [2];
  int unsigned reads_checked [2];
  bit          irq_seen = 1'b0;
  int unsigned reports [string];        // failures printed for each signal

  task automatic report_unknown(input string name, input logic [31:0] value);
    failures++;
    if (!reports.exists(name)) reports[name] = 0;
    reports[name]++;
    if (reports[name] <= 3) begin
      $error("%s is unknown (%b) at %0.3f ns, CLK_SEL %0d", name, value, $realtime, selected);
    end
  endtask

  task automatic check_outputs();
    if ($isunknown(cv_out_valid)) report_unknown("cv_out_valid", 32'(cv_out_valid));
    if ($isunknown(pready)) report_unknown("pready", 32'(pready));
    if ($isunknown(pslverr)) report_unknown("pslverr", 32'(pslverr));
    if ($isunknown(irq)) report_unknown("irq", 32'(irq));
    if (pready === 1'b1 && $isunknown(prdata)) report_unknown("prdata", prdata);
    if (cv_out_valid === 1'b1) out_valid_seen = 1'b1;
    if (out_valid_seen && $isunknown(cv_out_i)) report_unknown("cv_out_i", 32'(cv_out_i));
    if (out_valid_seen && $isunknown(cv_out_q)) report_unknown("cv_out_q", 32'(cv_out_q));
    if (irq === 1'b1) irq_seen = 1'b1;
  endtask

  // Outputs are sampled at every falling edge of the three running clocks,
  // away from the rising edges that change them.
  always @(negedge clk_a or negedge clk_b or negedge pclk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(negedge clk_a) begin
    if (checking && !selected) begin
      cycles_checked[0]++;
      if (cv_out_valid === 1'b1) valid_outputs[0]++;
    end
  end

  always @(negedge clk_b) begin
    if (checking && selected) begin
      cycles_checked[1]++;
      if (cv_out_valid === 1'b1) valid_outputs[1]++;
    end
  end

  // APB MASTER
  // Drives 1 ns after a rising edge of pclk and samples on the falling edge.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error);
    int unsigned waits;

    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;

    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) break;
      waits++;
      if (waits > 64) $fatal(1, "no pready for 0x%03h after 64 cycles at %0.3f ns", address, $realtime);
    end
    rdata = prdata;
    error = pslverr;

    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;

    apb_transfer(1'b1, address, data, rdata, error);
    if (error !== 1'b0) $error("write of 0x%08h to 0x%03h ended with pslverr %b", data, address, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;

    apb_transfer(1'b0, address, 32'h0, rdata, error);
    reads_checked[selected]++;
  endtask

  // Every register that reads back a reset or live value. WIN_DATA0 is left
  // out because a read fetches an SRAM word, which no reset defines.
  task automatic read_registers();
    logic [31:0] rdata;

    for (int address = 'h000; address <= 'h010; address += 4) apb_read(12'(address), rdata);
    for (int address = 'h100; address <= 'h13C; address += 4) apb_read(12'(address), rdata);
    apb_read(12'h200, rdata);
    apb_read(12'h208, rdata);
    apb_read(12'h300, rdata);
  endtask

  task automatic wait_selected_cycles(input int cycles);
    repeat (cycles) begin
      if (selected) @(negedge clk_b);
      else @(negedge clk_a);
    end
  endtask

  // Polls STATUS until only the selected side of the clock mux is on.
  task automatic switch_clock(input logic select);
    logic [31:0] status;

    selected = select;
    apb_write(CTRL, 32'(select));
    for (int poll = 0; poll < 16; poll++) begin
      apb_read(STATUS, status);
      if (status[1:0] === (select ? 2'b10 : 2'b01) && status[2] === 1'b0) return;
    end
    $fatal(1, "clock switch to CLK_SEL %0d did not complete, STATUS 0x%08h", select, status);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] rdata;

    #5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LOW);
    rst_n = 1'b1;
    presetn = 1'b1;

    #(RESET_SETTLE);
    checking = 1'b1;
    apb_read(STATUS, rdata);
    if (rdata[2:0] !== 3'b001) $fatal(1, "STATUS 0x%08h %0.1f ns after reset, expected clk_a on and the core running", rdata, RESET_SETTLE);
    // The count is read here rather than in an initial block of its own, because that extra
    // process changed the simulator's seeded start values, and the RTL copy without the
    // IRQ_STATUS reset then no longer showed irq unknown.
    if (!$value$plusargs("lanes=%d", lanes)) $fatal(1, "no +lanes=N given");
    apb_read(ID, rdata);
    if (rdata[7:0] !== 8'(lanes)) $fatal(1, "ID reads 0x%08h, expected %0d lanes", rdata, lanes);

    // CLOCK A, FROM RESET
    read_registers();
    apb_write(IRQ_ENABLE, 32'hF);
    apb_write(W1_I, 32'h0_4000);
    apb_write(CORE_CTRL, 32'h0010_0977);
    apb_write(CMD, 32'h1);
    wait_selected_cycles(CHECK_CYCLES);
    read_registers();

    // CLOCK B
    // The switch aborts the running capture, so IDENT_ERROR raises irq.
    switch_clock(1'b1);
    apb_read(IRQ_STATUS, rdata);
    apb_write(IRQ_STATUS, 32'hF);
    read_registers();
    apb_write(CMD, 32'h1);
    wait_selected_cycles(CHECK_CYCLES);
    read_registers();

    // CLOCK A, AFTER A SWITCH
    switch_clock(1'b0);
    apb_write(IRQ_STATUS, 32'hF);
    read_registers();
    wait_selected_cycles(CHECK_CYCLES);

    // COVERAGE OF THE CHECK
    checking = 1'b0;
    $display("checked %0d clk_a and %0d clk_b cycles, %0d and %0d with cv_out_valid high, %0d and %0d reads",
             cycles_checked[0], cycles_checked[1], valid_outputs[0], valid_outputs[1],
             reads_checked[0], reads_checked[1]);
    for (int side = 0; side < 2; side++) begin
      if (cycles_checked[side] < CHECK_CYCLES) $error("only %0d cycles checked on side %0d", cycles_checked[side], side);
      if (valid_outputs[side] < CHECK_CYCLES) $error("cv_out_valid high in only %0d cycles on side %0d", valid_outputs[side], side);
      if (reads_checked[side] < 40) $error("only %0d register reads on side %0d", reads_checked[side], side);
    end
    if (!irq_seen) $error("irq never rose, so its high level went unchecked");
    if (failures > 0) $error("%0d unknown values seen", failures);
    else $display("XCHECK PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $fatal(1, "watchdog: the sequence did not finish by %0.3f ns", $realtime);
  end

endmodule
