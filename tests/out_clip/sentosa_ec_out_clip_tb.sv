`timescale 1ns / 1ps
module sentosa_ec_out_clip_tb;

  // CLOCKS
  localparam realtime PERIOD_B    = 13.0208333;
  localparam realtime PERIOD_PCLK = 40.0;
  localparam realtime PERIOD_SCAN = 50.0;
  localparam realtime PCLK_FIRST  = 38.0;                // first rising edge of pclk

  // TIMING
  localparam realtime RESET_LOW     = 4.0 * PERIOD_PCLK;  // minimum low time of rst_n
  localparam realtime DRIVE         = 2.0;                // bus inputs after a pclk edge
  localparam realtime DRIVE_SAMPLE  = 1.0;                // converter inputs after a clk_a edge
  localparam realtime SAMPLE_OUTPUT = 0.5;                // converter outputs after a clk_a edge
  localparam int      SET_LATEST    = 4;                  // pclk cycles from the core's event to IRQ_STATUS
  localparam int      MERGE_CYCLES  = 16;                 // clk_core cycles in which events may merge
  localparam int      CLEAR_CYCLES  = 2;                  // pclk cycles that CORE_RESET must be clear first
  localparam int      WAIT_LIMIT    = 64;                 // pclk cycles of a transfer
  localparam int      POLL_LIMIT    = 48;                 // STATUS reads before the core must be up

  localparam int RELEASE_ROUNDS = 16;
  localparam int LOST_ROUNDS    = 4;
  localparam int MISS_LINES     = 24;

  // REGISTERS
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;

  localparam int          STATUS_CORE_RESET = 2;
  localparam logic [31:0] OUT_CLIP          = 32'h8;   // bit 3 of IRQ_STATUS and IRQ_ENABLE

  // The canceller is off after rst_n, so an output is sat14(4 * rx) and a received -2048 is -8192.
  localparam logic [11:0] RX_FULL_SCALE = 12'h800;

  // PORTS
  logic        clk_a;
  logic        clk_b;
  logic        pclk;
  logic        scan_clk;
  logic [11:0] cv_ref_i;
  logic [11:0] cv_ref_q;
  logic        cv_ref_valid;
  logic [11:0] cv_rx_i;
  logic [11:0] cv_rx_q;
  logic        cv_rx_valid;
  logic [13:0] cv_out_i;
  logic [13:0] cv_out_q;
  logic        cv_out_valid;
  logic        presetn = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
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

  // MISSES
  string phase_name = "power-on";
  int    misses = 0;

  task automatic miss(input string text);
    misses++;
    if (misses <= MISS_LINES)
      $display("MISS %s: %s (%0.1f ns)", phase_name, text, $realtime);
  endtask

  // CLOCKS
  realtime period_a   = 9.765625;
  realtime phase_a    = 0.0;
  bit      run_a      = 1'b0;
  bit      a_toggling = 1'b0;

  // clk_a stops low after a whole period, so no phase is cut short.
  task automatic start_a(input realtime delay);
    fork
      begin
        #(delay);
        run_a = 1'b1;
        a_toggling = 1'b1;
        while (run_a) begin
          clk_a = 1'b1;
          #(period_a / 2.0);
          clk_a = 1'b0;
          #(period_a / 2.0);
        end
        a_toggling = 1'b0;
      end
    join_none
  endtask

  task automatic stop_a();
    run_a = 1'b0;
    wait (!a_toggling);
  endtask

  initial begin
    clk_a = 1'b0;
    clk_b = 1'b0;
    pclk = 1'b0;
    scan_clk = 1'b0;
    fork
      begin
        #(PCLK_FIRST - PERIOD_PCLK / 2.0);
        forever #(PERIOD_PCLK / 2.0) pclk = ~pclk;
      end
      forever #(PERIOD_B / 2.0) clk_b = ~clk_b;
      forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;
    join_none
  end

  // CONVERTER
  // Every sample is valid. A full-scale one is sent while clip_stream is set,
  // or once for each clip_once.
  bit clip_stream = 1'b0;
  int clip_once   = 0;

  initial begin
    cv_ref_i = '0;
    cv_ref_q = '0;
    cv_ref_valid = 1'b1;
    cv_rx_i = '0;
    cv_rx_q = '0;
    cv_rx_valid = 1'b1;
  end

  always @(posedge clk_a) begin
    #(DRIVE_SAMPLE);
    if (clip_stream || clip_once > 0) begin
      cv_rx_i = RX_FULL_SCALE;
      if (clip_once > 0)
        clip_once--;
    end
    else
      cv_rx_i = '0;
  end

  // OUTPUTS
  int      clips      = 0;
  realtime last_clip  = -1.0;
  realtime first_out  = -1.0;   // first valid output since the last rst_n

  function automatic bit full_scale(input logic [13:0] value);
    return value == 14'h1FFF || value == 14'h2000;
  endfunction

  always @(posedge clk_a) begin
    realtime edge_time;
    edge_time = $realtime;
    #(SAMPLE_OUTPUT);
    if (rst_n === 1'b1 && cv_out_valid === 1'b1) begin
      if (first_out < 0.0)
        first_out = edge_time;
      if (full_scale(cv_out_i) || full_scale(cv_out_q)) begin
        clips++;
        last_clip = edge_time;
      end
    end
  end

  always @(negedge rst_n)
    first_out = -1.0;

  // IRQ
  // irq is sampled in the middle of each pclk cycle. Its first rise since
  // irq_armed gives the edge that set it, and IRQ_STATUS was set one edge
  // before that.
  realtime last_pclk = 0.0;
  bit      irq_armed = 1'b0;
  realtime irq_rise  = -1.0;

  always @(posedge pclk)
    last_pclk = $realtime;

  always @(negedge pclk)
    if (irq_armed && irq_rise < 0.0 && irq === 1'b1)
      irq_rise = last_pclk;

  task automatic arm_irq();
    irq_armed = 1'b1;
    irq_rise = -1.0;
  endtask

  // BUS
  // A transfer starts DRIVE after a rising edge of pclk and ends there again,
  // so transfers can follow back to back. A read returns the register as it
  // stood in the setup phase, before the edge that ends it.
  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  task automatic align();
    @(posedge pclk);
    #(DRIVE);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #(DRIVE);
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output realtime setup_end);
    int waits;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : 32'h0;
    @(posedge pclk);
    setup_end = $realtime;
    #(DRIVE);
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1)
        break;
      waits++;
      if (waits >= WAIT_LIMIT) begin
        miss($sformatf("no pready for the %s of 0x%03h", write ? "write" : "read", address));
        break;
      end
      @(posedge pclk);
    end
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #(DRIVE);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    realtime     setup_end;
    transfer(1'b1, address, data, rdata, error, setup_end);
    if (error)
      miss($sformatf("write of 0x%08h to 0x%03h ended with pslverr", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output realtime setup_end);
    bit error;
    transfer(1'b0, address, 32'h0, data, error, setup_end);
    if (error)
      miss($sformatf("read of 0x%03h ended with pslverr", address));
    if ($isunknown(data))
      miss($sformatf("read of 0x%03h returned 0x%08h", address, data));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    realtime     setup_end;
    reg_read(address, data, setup_end);
    if ((data & mask) !== (want & mask))
      miss($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, want,
                     mask));
  endtask

  // STATUS LOG
  // Each STATUS read gives CORE_RESET for the pclk cycle that ends at its
  // setup_end.
  realtime status_edge  [$];
  bit      status_reset [$];

  task automatic read_status(output logic [31:0] data);
    realtime setup_end;
    reg_read(ADDR_STATUS, data, setup_end);
    status_edge.push_back(setup_end);
    status_reset.push_back(data[STATUS_CORE_RESET]);
  endtask

  // The first read since the log was cleared that found CORE_RESET clear
  function automatic realtime first_ready();
    foreach (status_edge[k])
      if (!status_reset[k])
        return status_edge[k];
    return -1.0;
  endfunction

  // STATUS is read back to back until after_ready has passed since the first
  // read that found CORE_RESET clear.
  task automatic poll_ready(input realtime after_ready, input string what);
    logic [31:0] data;
    realtime     ready;
    int          reads;
    reads = 0;
    forever begin
      read_status(data);
      reads++;
      ready = first_ready();
      if (ready >= 0.0 && $realtime > ready + after_ready)
        break;
      if (ready < 0.0 && reads >= POLL_LIMIT) begin
        miss($sformatf("%s: CORE_RESET still set after %0d STATUS reads", what, reads));
        break;
      end
    end
  endtask

  // GATING RULES
  // An event is taken only once CORE_RESET has been clear for CLEAR_CYCLES
  // pclk cycles: IRQ_STATUS[3] can be set at an edge only where CORE_RESET
  // was clear in the cycle that ends there and in the CLEAR_CYCLES cycles
  // before it. CORE_RESET falls once after a reset, so a read that found it
  // set rules out every edge up to the end of that read's cycle and the
  // CLEAR_CYCLES edges after.
  task automatic judge_gating(input realtime set_edge, input string what);
    foreach (status_edge[k])
      if (status_reset[k] && set_edge <= status_edge[k] + CLEAR_CYCLES * PERIOD_PCLK + 0.5)
        miss($sformatf({"%s: OUT_CLIP set by the edge of %0.1f ns, although a STATUS read found CORE_RESET set ",
                        "in the cycle up to %0.1f ns"}, what, set_edge, status_edge[k]));
  endtask

  // Last edge at which irq may rise for an event that the core raised at the given time
  function automatic realtime irq_deadline(input realtime raised);
    return raised + (SET_LATEST + 1) * PERIOD_PCLK + 0.5;
  endfunction

  // Once CORE_RESET has read clear, one full-scale output must set
  // IRQ_STATUS[3] and irq, and a clear must take both down again.
  task automatic expect_event(input string what);
    int      clips_before;
    realtime raised;
    if (first_ready() < 0.0) begin
      miss($sformatf("%s: no STATUS read found the core out of reset", what));
      return;
    end
    arm_irq();
    clips_before = clips;
    @(posedge clk_a);
    clip_once = 1;
    wait (clips != clips_before);
    raised = last_clip + period_a;
    #(irq_deadline(raised) + PERIOD_PCLK / 2.0 - $realtime);
    if (clips != clips_before + 1)
      miss($sformatf("%s: %0d full-scale outputs for one full-scale sample", what, clips - clips_before));
    if (irq_rise < 0.0)
      miss($sformatf("%s: irq did not rise for the output at full scale at %0.1f ns", what, last_clip));
    else if (irq_rise > irq_deadline(raised))
      miss($sformatf("%s: irq rose at %0.1f ns for the output at full scale at %0.1f ns", what, irq_rise,
                     last_clip));
    align();
    reg_expect(ADDR_IRQ_STATUS, OUT_CLIP, 32'hF, $sformatf("%s: after an output at full scale", what));
    reg_write(ADDR_IRQ_STATUS, OUT_CLIP);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, $sformatf("%s: after the clear", what));
    @(negedge pclk);
    if (irq !== 1'b0)
      miss($sformatf("%s: irq is %b after the clear", what, irq));
  endtask

  // RESET
  // rst_n is driven DRIVE after a pclk edge and released at its minimum length.
  task automatic pulse_rst_n();
    align();
    rst_n = 1'b0;
    #(RESET_LOW);
    rst_n = 1'b1;
  endtask

  // POWER-ON
  // Both resets are held low from time 0 over the state that the simulator
  // starts the design in, with clk_a stopped, so the core clears its
  // registers only at its first clock edges after the release. An event
  // toggle that starts set is then cleared just as the core leaves reset, and
  // must raise no bit.
  task automatic power_on();
    logic [31:0] data;
    realtime     setup_end;
    phase_name = "power-on";
    #(RESET_LOW);
    rst_n = 1'b1;
    presetn = 1'b1;
    idle(3);
    reg_read(ADDR_STATUS, data, setup_end);

    // In simulation an asynchronous clear acts on the falling edge of rst_n,
    // and a reset held low from time 0 has none, so a core reset synchronizer
    // that starts released stays released until the core clock runs. The core
    // is then out of reset with no clock, which hardware cannot be, and rst_n
    // is pulsed to give it a falling edge.
    if (!data[STATUS_CORE_RESET]) begin
      $display({"power-on: CORE_RESET reads clear with clk_a stopped, so the start state is not judged ",
                "and rst_n is pulsed"});
      pulse_rst_n();
      idle(3);
      reg_expect(ADDR_STATUS, 32'h4, 32'h4, "after the second reset");
    end
    else
      $display("power-on: start state judged, clk_a starts %0.1f ns after a pclk edge", phase_a + DRIVE);

    reg_write(ADDR_IRQ_ENABLE, OUT_CLIP);
    arm_irq();
    status_edge.delete();
    status_reset.delete();
    start_a(phase_a);
    poll_ready(0.0, "clk_a started");
    idle(SET_LATEST + MERGE_CYCLES + CLEAR_CYCLES);
    if (irq_rise >= 0.0)
      miss($sformatf("irq rose at %0.1f ns with no output at full scale since the reset", irq_rise));
    reg_expect(ADDR_ID, 32'h5EC0_0200, 32'hFFFF_FF00, "ID");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "the reset raised a bit");
    expect_event("first event");
  endtask

  // RELEASE ROUNDS
  // clk_a is stopped through rst_n, so the core stays in reset after it and
  // STATUS.CORE_RESET stays set. Full-scale samples wait at the pins, and
  // clk_a starts at one of eight phases of pclk. Every output clips from the
  // first one on, so events are raised from the moment the core leaves reset,
  // while CORE_RESET still reads set, and later ones must set the bit. A read
  // of STATUS takes two pclk cycles, so odd rounds start their reads one
  // cycle later to see CORE_RESET in the other cycles.
  task automatic release_round(input int round);
    realtime set_edge;
    realtime ready;
    realtime deadline;
    phase_name = $sformatf("release round %0d", round);
    stop_a();
    pulse_rst_n();
    idle(3);
    reg_write(ADDR_IRQ_ENABLE, OUT_CLIP);
    reg_expect(ADDR_STATUS, 32'h4, 32'h7, "clk_a stopped");
    clip_stream = 1'b1;
    cv_rx_i = RX_FULL_SCALE;
    status_edge.delete();
    status_reset.delete();
    arm_irq();
    start_a(real'(round / 2) * PERIOD_PCLK / 8.0 + 0.3);
    if (round % 2)
      idle(1);
    poll_ready((MERGE_CYCLES + 2) * period_a + (SET_LATEST + 2) * PERIOD_PCLK, "clk_a started");
    ready = first_ready();
    deadline = ready + (MERGE_CYCLES + 2) * period_a + (SET_LATEST + 1) * PERIOD_PCLK + 0.5;
    if (first_out < 0.0)
      miss("no valid output after clk_a started");
    if (irq_rise < 0.0)
      miss($sformatf("irq did not rise over full-scale outputs from %0.1f ns, CORE_RESET read clear at %0.1f ns",
                     first_out, ready));
    else begin
      set_edge = irq_rise - PERIOD_PCLK;
      $display("%s: first output %0.1f ns, CORE_RESET read clear %0.1f ns, OUT_CLIP set %0.1f ns", phase_name,
               first_out, ready, set_edge);
      judge_gating(set_edge, "events from the first outputs");
      if (ready >= 0.0 && irq_rise > deadline)
        miss($sformatf("irq rose at %0.1f ns, after %0.1f ns for outputs at full scale after CORE_RESET read clear",
                       irq_rise, deadline));
    end

    clip_stream = 1'b0;
    repeat (MERGE_CYCLES + 4) @(posedge clk_a);
    idle(SET_LATEST + 1);
    reg_write(ADDR_IRQ_STATUS, OUT_CLIP);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "after the clear");
  endtask

  // LOST EVENTS
  // An event on its way when rst_n falls is lost, samples at full scale
  // during the reset are ignored, and the first event after CORE_RESET reads
  // clear sets the bit again.
  task automatic lost_round(input int round);
    int clips_before;
    phase_name = $sformatf("lost round %0d", round);
    align();
    clips_before = clips;
    @(posedge clk_a);
    clip_once = 1;
    wait (clips != clips_before);
    #(real'(round) * (PERIOD_PCLK + period_a) / 2.0);
    clip_stream = 1'b1;
    rst_n = 1'b0;
    #(RESET_LOW);
    rst_n = 1'b1;
    clip_stream = 1'b0;
    arm_irq();
    idle(3);
    reg_write(ADDR_IRQ_ENABLE, OUT_CLIP);
    status_edge.delete();
    status_reset.delete();
    poll_ready(0.0, "after rst_n");
    idle(SET_LATEST + MERGE_CYCLES + CLEAR_CYCLES);
    if (irq_rise >= 0.0)
      miss($sformatf("irq rose at %0.1f ns with no output at full scale since rst_n", irq_rise));
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "the event before rst_n or the reset raised a bit");
    expect_event("after rst_n");
  endtask

  initial begin
    int seed;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_a));
    void'($urandom(seed));
    phase_a = real'($urandom_range(0, 999)) * PERIOD_PCLK / 1000.0;
    $display("run seed %0d, clk_a period %0.6f ns", seed, period_a);

    fork
      begin
        #(200.0e3);
        $display("MISS watchdog: still running after 200 us");
        $display("BENCH FAIL");
        $error("watchdog expired");
        $finish;
      end
    join_none

    power_on();
    for (int round = 0; round < RELEASE_ROUNDS; round++)
      release_round(round);
    for (int round = 0; round < LOST_ROUNDS; round++)
      lost_round(round);

    $display("%0d outputs at full scale", clips);
    if (misses == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d misses", misses);
      $error("%0d misses", misses);
    end
    $finish;
  end

endmodule
