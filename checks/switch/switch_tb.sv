// Clock switch in both directions under live traffic, on the routed netlist.
`timescale 1ns / 1ps

module switch_tb;

  // CLOCKS
  localparam realtime PERIOD_A    = 9.765625;
  localparam realtime PERIOD_B    = 13.0208333;
  localparam realtime PERIOD_PCLK = 40.0;
  localparam realtime PERIOD_SCAN = 50.0;

  // Converter inputs change 40% of the source period after its rising edge,
  // the latest that the port budget allows.
  localparam real INPUT_DELAY = 0.4;

  // REGISTERS
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] CORE_CTRL   = 12'h100;
  localparam logic [11:0] CMD         = 12'h104;
  localparam logic [11:0] CORE_STATUS = 12'h108;
  localparam logic [11:0] BULK        = 12'h110;
  localparam logic [11:0] W0_I        = 12'h120;

  // Canceller, LMS and tracker on, LMS shift 8, tracker shift 15, hysteresis 16
  localparam logic [31:0] CORE_CTRL_LIVE = 32'h0010_0F87;

  // W0_I to W3_Q, small enough that the output rarely saturates
  localparam logic [31:0] TAPS [8] = '{32'h0_0C00, 32'h3_F400, 32'h0_2000, 32'h0_0800,
                                       32'h3_F800, 32'h0_0400, 32'h0_1000, 32'h3_F000};

  // Core edges from the end of the STATUS poll until the estimate is checked
  // for zero. The mode change has reached the core well before.
  localparam int SETTLE_EDGES = 4;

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

  // PROBES
  // The mux cells keep their instance names through the flow.
  wire mux_out  = dut.\u_clk_mux/u_or .X;
  wire clk_core = dut.\u_test_mux_core/u_mux .X;
  wire gated_a  = dut.\u_clk_mux/u_gate_a .X;
  wire gated_b  = dut.\u_clk_mux/u_gate_b .X;
  wire enable_a = dut.\u_clk_mux/u_gate_a .B;
  wire enable_b = dut.\u_clk_mux/u_gate_b .B;

  // CLOCK GENERATION
  // Ideal sources with a 50% duty cycle. The offsets keep the edges apart at
  // the start.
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

  // EDGE LOG
  // Every change of the mux output, the core clock and both gated clocks is
  // printed for the measurement, with the time in ns.
  bit logging = 1'b0;

  always @(mux_out) if (logging) $display("EDGE mux_out %0.4f %b", $realtime, mux_out);
  always @(clk_core) if (logging) $display("EDGE clk_core %0.4f %b", $realtime, clk_core);
  always @(gated_a) if (logging) $display("EDGE gated_a %0.4f %b", $realtime, gated_a);
  always @(gated_b) if (logging) $display("EDGE gated_b %0.4f %b", $realtime, gated_b);

  // CONVERTER STIMULUS
  // A new sample follows each source edge that the mux passes, so the pins
  // never change near an edge of the core clock, whichever source it has.
  int unsigned samples = 0;

  task automatic next_sample();
    cv_ref_i = 12'($urandom);
    cv_ref_q = 12'($urandom);
    cv_rx_i = 12'($urandom);
    cv_rx_q = 12'($urandom);
    cv_ref_valid = ($urandom % 16) != 0;
    cv_rx_valid = ($urandom % 16) != 0;
    samples++;
  endtask

  always @(posedge clk_a) begin
    if (enable_a === 1'b1) begin
      #(INPUT_DELAY * PERIOD_A);
      next_sample();
    end
  end

  always @(posedge clk_b) begin
    if (enable_b === 1'b1) begin
      #(INPUT_DELAY * PERIOD_B);
      next_sample();
    end
  end

  // OUTPUT CHECK
  // At each rising edge of clk_core the input registers are about to take
  // the pins, and the outputs still show what the output register took at
  // the edge before, which came from the samples two edges back.
  typedef struct packed {
    logic        valid;
    logic [11:0] rx_i;
    logic [11:0] rx_q;
  } sample_t;

  sample_t     history [$];
  bit          checking = 1'b0;
  bit          bypass = 1'b0;         // estimate known to be zero
  int unsigned errors = 0;
  int unsigned edges_checked = 0;
  int unsigned valid_outputs = 0;
  int unsigned bypass_checked = 0;
  int unsigned estimate_seen = 0;     // outputs that differ from sat14(4 rx)

  function automatic logic [13:0] times_four(input logic [11:0] value);
    return {value, 2'b00};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $error("%s at %0.3f ns", message, $realtime);
  endtask

  always @(posedge clk_core) begin
    sample_t source;

    if (checking) begin
      if ($isunknown(cv_out_valid)) fail("cv_out_valid is unknown");
      if (history.size() >= 2) begin
        source = history[history.size() - 2];
        edges_checked++;
        if (cv_out_valid !== source.valid)
          fail($sformatf("cv_out_valid %b, cv_rx_valid was %b", cv_out_valid, source.valid));
        if (cv_out_valid === 1'b1) begin
          valid_outputs++;
          if ($isunknown({cv_out_i, cv_out_q})) fail($sformatf("cv_out is unknown (%h %h)", cv_out_i, cv_out_q));
          if ({cv_out_i, cv_out_q} !== {times_four(source.rx_i), times_four(source.rx_q)}) begin
            estimate_seen++;
            if (bypass)
              fail($sformatf("cv_out %h %h with the estimate forced to zero, expected %h %h", cv_out_i, cv_out_q,
                             times_four(source.rx_i), times_four(source.rx_q)));
          end
          if (bypass) bypass_checked++;
        end
      end
    end
    history.push_back('{cv_rx_valid, cv_rx_i, cv_rx_q});
    if (history.size() > 4) void'(history.pop_front());
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown({pready, pslverr, irq})) fail($sformatf("pready %b pslverr %b irq %b", pready, pslverr, irq));
    end
  end

  // APB MASTER
  // Outputs change on the falling edge of pclk, half a period after the edge
  // that the port budget counts from, and pready is sampled at the rising edge.
  realtime setup_end;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;

    @(posedge pclk);
    setup_end = $realtime;
    @(negedge pclk);
    penable = 1'b1;
    for (int waits = 0; ; waits++) begin
      @(posedge pclk);
      if (pready === 1'b1) break;
      if (waits > 64) $fatal(1, "no pready for 0x%03h after 64 cycles at %0.3f ns", address, $realtime);
    end
    rdata = prdata;
    error = pslverr;

    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;

    apb_transfer(1'b1, address, data, rdata, error);
    if (error !== 1'b0) fail($sformatf("write of 0x%08h to 0x%03h ended with pslverr %b", data, address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;

    apb_transfer(1'b0, address, 32'h0, rdata, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%03h ended with pslverr %b", address, error));
  endtask

  // SWITCH
  // The switch is counted from the pclk edge that ends the setup phase of the
  // CTRL write, where CLK_SEL changes.
  task automatic switch_clock(input bit to_b);
    logic [31:0] status;
    string       direction;

    direction = to_b ? "A_to_B" : "B_to_A";
    apb_read(CORE_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("switch %s: no capture running, CORE_STATUS 0x%08h", direction, status));
    apb_write(CTRL, 32'(to_b));
    $display("SWITCH %s %0.4f", direction, setup_end);

    for (int poll = 0; poll < 16; poll++) begin
      apb_read(STATUS, status);
      if (status[2:0] === (to_b ? 3'b010 : 3'b001)) break;
      if (poll == 15) fail($sformatf("switch %s: STATUS still 0x%08h", direction, status));
    end

    repeat (SETTLE_EDGES) @(posedge clk_core);
    bypass = 1'b1;
    apb_read(CORE_STATUS, status);
    if (status[5] !== 1'b1 || status[0] !== 1'b0)
      fail($sformatf("switch %s: CORE_STATUS 0x%08h, expected FROZEN and the capture aborted", direction, status));
  endtask

  task automatic run_traffic(input realtime length, input string what);
    int unsigned first_valid;

    first_valid = valid_outputs;
    #(length);
    if (valid_outputs - first_valid < 20)
      fail($sformatf("only %0d valid outputs %s", valid_outputs - first_valid, what));
  endtask

  // SEQUENCE
  int pairs = 3;

  initial begin
    logic [31:0] rdata;

    void'($value$plusargs("pairs=%d", pairs));

    // RESET
    #5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(160.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    logging = 1'b1;
    $display("RESET RELEASE %0.4f", $realtime);
    for (int poll = 0; poll < 16; poll++) begin
      apb_read(STATUS, rdata);
      if (rdata[2:0] === 3'b001) break;
      if (poll == 15) $fatal(1, "STATUS 0x%08h after reset, expected clk_a on and the core running", rdata);
    end
    checking = 1'b1;

    // LIVE PATH ON CLK_A
    // Taps, LMS and tracker are live and a capture is running, so the estimate
    // is checked only for being present until the first switch freezes it.
    foreach (TAPS[tap]) apb_write(W0_I + 12'(4 * tap), TAPS[tap]);
    apb_write(BULK, 32'h0000_0205);
    apb_write(CORE_CTRL, CORE_CTRL_LIVE);
    apb_write(CMD, 32'h1);
    run_traffic(600.0, "on clk_a");
    if (estimate_seen == 0) fail("no output carried an estimate before the first switch");

    // SWITCHES
    // After the first switch the estimate stays zero, so every output is
    // checked right through the later switches. Each switch aborts a capture
    // started before it.
    for (int pair = 0; pair < pairs; pair++) begin
      switch_clock(1'b1);
      apb_write(CMD, 32'h1);
      run_traffic(400.0 + real'($urandom_range(0, 39999)) / 1000.0, "after a switch to clk_b");
      switch_clock(1'b0);
      apb_write(CMD, 32'h1);
      run_traffic(400.0 + real'($urandom_range(0, 39999)) / 1000.0, "after a switch to clk_a");
    end

    checking = 1'b0;
    logging = 1'b0;
    $display("checked %0d core edges, %0d valid outputs, %0d with the estimate forced to zero, %0d samples driven",
             edges_checked, valid_outputs, bypass_checked, samples);
    if (errors > 0) $error("%0d errors", errors);
    else $display("SWITCH BENCH PASS");
    $display("SWITCH RUN END %0.4f", $realtime);
    $finish;
  end

  // WATCHDOG
  // Each pair of switches takes about 3 us.
  initial begin
    int limit_us;

    limit_us = 10;
    if ($value$plusargs("pairs=%d", limit_us)) limit_us = 10 + 5 * limit_us;
    #(limit_us * 1us);
    $fatal(1, "watchdog: the sequence did not finish by %0.3f ns", $realtime);
  end

endmodule
