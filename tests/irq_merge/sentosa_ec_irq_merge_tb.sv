`timescale 1ns / 1fs
module sentosa_ec_irq_merge_tb;

  // CLOCKS
  localparam realtime PERIOD_B    = 13.0208333;
  localparam realtime PERIOD_PCLK = 40.0;
  localparam realtime PERIOD_SCAN = 50.0;
  localparam realtime PCLK_FIRST  = 38.0;                // first rising edge of pclk

  // TIMING
  localparam realtime RESET_LOW    = 4.0 * PERIOD_PCLK;  // minimum low time of rst_n
  localparam realtime DRIVE        = 2.0;                // bus inputs after a pclk edge
  localparam realtime SOURCE_DELAY = 0.1;                // event sources after their clk_core edge
  localparam realtime PLACE_ERROR  = 0.001;              // A's edge against its target
  localparam int      WAIT_LIMIT   = 64;                 // pclk cycles of a transfer
  localparam int      POLL_LIMIT   = 48;                 // STATUS reads before a clock is up
  localparam int      TRIAL_LIMIT  = 200;                // pclk cycles of a trial

  // PATTERNS
  // Pattern 0 raises one event. Pattern n raises A, B one cycle after A, and
  // C OFFSET_FIRST + n - 1 cycles after A.
  localparam int  OFFSET_FIRST      = 17;
  localparam int  OFFSET_LAST       = 24;
  localparam int  PATTERNS          = OFFSET_LAST - OFFSET_FIRST + 2;
  localparam real ISOLATED_EARLIEST = 2.0;               // pclk cycles from the core's event to IRQ_STATUS
  localparam real ISOLATED_LATEST   = 4.0;

  localparam int KINDS      = 4;                         // IRQ_STATUS bits
  localparam int MISS_LINES = 24;

  // REGISTERS
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;

  // PORTS
  logic        clk_a;
  logic        clk_b;
  logic        pclk;
  logic        scan_clk;
  logic [11:0] cv_ref_i = '0;
  logic [11:0] cv_ref_q = '0;
  logic        cv_ref_valid = 1'b1;
  logic [11:0] cv_rx_i = '0;
  logic [11:0] cv_rx_q = '0;
  logic        cv_rx_valid = 1'b1;
  logic [13:0] cv_out_i;
  logic [13:0] cv_out_q;
  logic        cv_out_valid;
  logic        presetn = 1'b1;
  logic        rst_n = 1'b1;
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

  // MISSES
  string phase_name = "start";
  int    misses = 0;

  task automatic miss(input string text);
    misses++;
    if (misses <= MISS_LINES)
      $display("MISS %s: %s (%0.3f ns)", phase_name, text, $realtime);
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      0:       return "COMMIT";
      1:       return "TRACK_LIMIT";
      2:       return "IDENT_ERROR";
      default: return "OUT_CLIP";
    endcase
  endfunction

  function automatic realtime modulo(input realtime value, input realtime base);
    return value - base * $floor(value / base);
  endfunction

  // CLOCKS
  // Before each trial the selected source holds one low phase until A's edge
  // falls at the wanted phase of pclk. The core is idle then, and every cycle
  // of a trial has the source's own period.
  realtime period_a = 9.765625;
  bit      select_b = 1'b0;
  bit      use_b    = 1'b0;                              // clk_core runs on clk_b
  realtime rise_at  = -1.0;

  function automatic realtime core_period();
    return use_b ? PERIOD_B : period_a;
  endfunction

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
      forever begin
        #(period_a / 2.0);
        if (!use_b && rise_at > $realtime)
          #(rise_at - $realtime);
        clk_a = 1'b1;
        #(period_a / 2.0);
        clk_a = 1'b0;
      end
      forever begin
        #(PERIOD_B / 2.0);
        if (use_b && rise_at > $realtime)
          #(rise_at - $realtime);
        clk_b = 1'b1;
        #(PERIOD_B / 2.0);
        clk_b = 1'b0;
      end
      forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;
    join_none
  end

  // EVENT SOURCES
  // The core's own pulses are overridden for the whole run, so every event
  // comes from the bench. A source changes SOURCE_DELAY after a clk_core edge,
  // as a flop's output would, and that edge is the time the core raised it.
  logic [KINDS-1:0] source = '0;

  initial begin
    force dut.commit      = source[0];
    force dut.track_limit = source[1];
    force dut.ident_error = source[2];
    force dut.out_clip    = source[3];
  end

  // OBSERVATION
  // Each toggle flip is taken at its clk_core edge and each IRQ_STATUS bit
  // that rises at its pclk edge. A bit is cleared once it is seen set, so
  // every flip sets it again.
  logic [KINDS-1:0] toggles;
  logic [KINDS-1:0] busy;
  logic [KINDS-1:0] status;

  assign toggles = {dut.u_event_out_clip.toggle, dut.u_event_ident_error.toggle,
                    dut.u_event_track_limit.toggle, dut.u_event_commit.toggle};
  assign busy = {dut.u_event_out_clip.hold != 0 || dut.u_event_out_clip.pending,
                 dut.u_event_ident_error.hold != 0 || dut.u_event_ident_error.pending,
                 dut.u_event_track_limit.hold != 0 || dut.u_event_track_limit.pending,
                 dut.u_event_commit.hold != 0 || dut.u_event_commit.pending};
  assign status = dut.u_apb_regs.irq_status;

  bit               recording = 1'b0;
  realtime          flip_time [KINDS][$];
  realtime          set_time  [KINDS][$];
  realtime          raise_time [KINDS][$];
  logic [KINDS-1:0] toggles_last;
  logic [KINDS-1:0] status_last;
  logic [KINDS-1:0] to_clear = '0;

  always @(toggles) begin
    if (recording)
      for (int kind = 0; kind < KINDS; kind++)
        if (toggles[kind] !== toggles_last[kind])
          flip_time[kind].push_back($realtime);
    toggles_last = toggles;
  end

  always @(status) begin
    if (recording)
      for (int kind = 0; kind < KINDS; kind++)
        if (status[kind] === 1'b1 && status_last[kind] !== 1'b1) begin
          set_time[kind].push_back($realtime);
          to_clear[kind] = 1'b1;
        end
    status_last = status;
  end

  // BUS
  // A transfer starts DRIVE after a rising edge of pclk and ends there again.
  // A pclk register write takes effect at the end of its setup phase.
  task automatic idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #(DRIVE);
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waits;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : 32'h0;
    @(posedge pclk);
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
    if (pslverr !== 1'b0)
      miss($sformatf("the %s of 0x%03h ended with pslverr", write ? "write" : "read", address));
    @(posedge pclk);
    #(DRIVE);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    transfer(1'b1, address, data, rdata);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'h0, data);
    if ($isunknown(data))
      miss($sformatf("read of 0x%03h returned 0x%08h", address, data));
  endtask

  task automatic poll_status(input logic [2:0] want, input string what);
    logic [31:0] data;
    for (int reads = 0; reads < POLL_LIMIT; reads++) begin
      reg_read(ADDR_STATUS, data);
      if (data[2:0] === want)
        return;
    end
    miss($sformatf("%s: STATUS reads 0x%08h after %0d reads, expected 0x%0h in [2:0]", what, data, POLL_LIMIT,
                   want));
  endtask

  // BRING-UP
  // rst_n falls with the clocks running and is released at its minimum
  // length. clk_b is selected through CTRL.CLK_SEL once the core runs on
  // clk_a, and STATUS is polled until only CLK_B_ON is set.
  task automatic bring_up();
    logic [31:0] data;
    phase_name = "bring-up";
    #(1.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LOW);
    rst_n = 1'b1;
    presetn = 1'b1;
    idle(3);
    poll_status(3'b001, "core on clk_a");
    if (select_b) begin
      reg_write(ADDR_CTRL, 32'h1);
      poll_status(3'b010, "core on clk_b");
      use_b = 1'b1;
    end
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[3:0] !== 4'h0)
      miss($sformatf("IRQ_STATUS reads 0x%08h with no event raised", data));
  endtask

  // TRIALS
  int pattern [KINDS];
  bit raising = 1'b0;

  function automatic int offset(input int index);
    return OFFSET_FIRST + index - 1;
  endfunction

  function automatic bit raised_at(input int index, input int edge_number);
    if (index == 0)
      return edge_number == 0;
    return edge_number == 0 || edge_number == 1 || edge_number == offset(index);
  endfunction

  // Edge 0 is A's edge, and the sources follow the patterns from there.
  task automatic raise_events();
    realtime edge_time;
    for (int edge_number = 0; edge_number <= OFFSET_LAST; edge_number++) begin
      if (edge_number > 0)
        @(posedge dut.clk_core);
      edge_time = $realtime;
      #(SOURCE_DELAY);
      for (int kind = 0; kind < KINDS; kind++) begin
        source[kind] = raised_at(pattern[kind], edge_number);
        if (source[kind])
          raise_time[kind].push_back(edge_time);
      end
    end
    @(posedge dut.clk_core);
    #(SOURCE_DELAY);
    source = '0;
    raising = 1'b0;
  endtask

  function automatic bit delivered();
    if (raising || busy != '0 || to_clear != '0)
      return 1'b0;
    for (int kind = 0; kind < KINDS; kind++)
      if (set_time[kind].size() < flip_time[kind].size())
        return 1'b0;
    return 1'b1;
  endfunction

  // RESULTS
  real     latest   [KINDS][PATTERNS];
  real     earliest [KINDS][PATTERNS];
  realtime latest_phase [KINDS][PATTERNS];
  int      measured [KINDS][PATTERNS];
  real     bound = 0.0;
  int      over_bound = 0;
  int      outside_isolated = 0;

  // Each kind's timed event is its single one or C. Its delay runs from the
  // clk_core edge that raised it to the pclk edge at which its IRQ_STATUS bit
  // rose for the first toggle flip after that edge. The n-th flip of a trial
  // answers to the n-th rise of the bit.
  task automatic judge(input realtime phase);
    for (int kind = 0; kind < KINDS; kind++) begin
      int      index;
      int      flip;
      realtime timed;
      real     delay;
      index = pattern[kind];
      if (flip_time[kind].size() != set_time[kind].size())
        miss($sformatf("%s: %0d toggle flips but %0d rises of its bit", kind_name(kind), flip_time[kind].size(),
                       set_time[kind].size()));
      for (int n = 0; n < set_time[kind].size() && n < flip_time[kind].size(); n++)
        if (set_time[kind][n] <= flip_time[kind][n])
          miss($sformatf("%s: bit rose at %0.3f ns, before its flip at %0.3f ns", kind_name(kind),
                         set_time[kind][n], flip_time[kind][n]));
      if (raise_time[kind].size() != (index == 0 ? 1 : 3)) begin
        miss($sformatf("%s: %0d events raised for pattern %0d", kind_name(kind), raise_time[kind].size(), index));
        continue;
      end
      timed = raise_time[kind][index == 0 ? 0 : 2];
      flip = -1;
      for (int n = 0; n < flip_time[kind].size(); n++)
        if (flip < 0 && flip_time[kind][n] > timed + core_period() / 2.0)
          flip = n;
      if (flip < 0 || flip >= set_time[kind].size()) begin
        miss($sformatf("%s: the event raised at %0.3f ns never set its bit", kind_name(kind), timed));
        continue;
      end
      delay = (set_time[kind][flip] - timed) / PERIOD_PCLK;
      if (measured[kind][index] == 0 || delay > latest[kind][index]) begin
        latest[kind][index] = delay;
        latest_phase[kind][index] = phase;
      end
      if (measured[kind][index] == 0 || delay < earliest[kind][index])
        earliest[kind][index] = delay;
      measured[kind][index]++;
      if (index == 0 && (delay < ISOLATED_EARLIEST || delay > ISOLATED_LATEST)) begin
        outside_isolated++;
        miss($sformatf("%s: isolated event raised at %0.3f ns set its bit %0.4f pclk cycles later", kind_name(kind),
                       timed, delay));
      end
      if (index != 0 && delay > bound) begin
        over_bound++;
        miss($sformatf("%s: C %0d cycles after A, raised at %0.3f ns, set its bit %0.4f pclk cycles later, over %0.2f",
                       kind_name(kind), offset(index), timed, delay, bound));
      end
    end
  endtask

  // One trial places A's edge at phase after a rising edge of pclk. Bits are
  // cleared as they rise, and the trial ends once every event is delivered
  // and every toggle is idle.
  task automatic trial(input realtime phase, input int rotation);
    realtime     natural;
    realtime     target;
    logic [3:0]  bits;
    logic [31:0] data;
    int          cycles;
    for (int kind = 0; kind < KINDS; kind++) begin
      pattern[kind] = (rotation + 2 * kind) % PATTERNS;
      flip_time[kind].delete();
      set_time[kind].delete();
      raise_time[kind].delete();
    end
    recording = 1'b1;

    @(negedge dut.clk_core);
    natural = $realtime + core_period() / 2.0;
    target = natural + modulo(phase - (natural - PCLK_FIRST), PERIOD_PCLK);
    rise_at = target;
    @(posedge dut.clk_core);
    if ($realtime > target + PLACE_ERROR || $realtime < target - PLACE_ERROR)
      miss($sformatf("A's edge came at %0.6f ns, not at %0.6f ns", $realtime, target));
    raising = 1'b1;
    fork
      raise_events();
    join_none

    idle(1);
    cycles = 0;
    forever begin
      if (to_clear != '0) begin
        bits = to_clear;
        to_clear = '0;
        reg_write(ADDR_IRQ_STATUS, 32'(bits));
        cycles += 2;
      end
      else if (delivered())
        break;
      else begin
        idle(1);
        cycles++;
      end
      if (cycles > TRIAL_LIMIT) begin
        miss($sformatf("events not delivered after %0d pclk cycles", cycles));
        wait (!raising);
        break;
      end
    end
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[3:0] !== 4'h0)
      miss($sformatf("IRQ_STATUS reads 0x%08h after the clears", data));
    recording = 1'b0;
    judge(phase);
  endtask

  // REPORT
  task automatic report(input string clock, input int phases);
    real  worst;
    real  least;
    real  most;
    int   total;
    string line;
    worst = 0.0;
    least = 99.0;
    most = 0.0;
    total = 0;
    $display("irq merge: %s, period %0.8f ns, %0d phases of A against pclk", clock, core_period(), phases);
    for (int kind = 0; kind < KINDS; kind++) begin
      int  worst_index;
      worst_index = 1;
      for (int index = 1; index < PATTERNS; index++)
        if (latest[kind][index] > latest[kind][worst_index])
          worst_index = index;
      for (int index = 0; index < PATTERNS; index++)
        total += measured[kind][index];
      $display("irq merge: %s isolated %0.4f to %0.4f, C latest %0.4f at %0d cycles after A (A %0.3f ns after pclk)",
               kind_name(kind), earliest[kind][0], latest[kind][0], latest[kind][worst_index],
               offset(worst_index), latest_phase[kind][worst_index]);
      if (earliest[kind][0] < least)
        least = earliest[kind][0];
      if (latest[kind][0] > most)
        most = latest[kind][0];
      if (latest[kind][worst_index] > worst)
        worst = latest[kind][worst_index];
    end
    line = "irq merge: C latest by offset:";
    for (int index = 1; index < PATTERNS; index++) begin
      real by_offset;
      by_offset = 0.0;
      for (int kind = 0; kind < KINDS; kind++)
        if (latest[kind][index] > by_offset)
          by_offset = latest[kind][index];
      line = {line, $sformatf(" %0d %0.4f", offset(index), by_offset)};
    end
    $display("%s", line);

    // Every kind must have every pattern measured at every phase.
    for (int kind = 0; kind < KINDS; kind++)
      for (int index = 0; index < PATTERNS; index++)
        if (measured[kind][index] != phases)
          miss($sformatf("%s: pattern %0d measured %0d times in %0d phases", kind_name(kind), index,
                         measured[kind][index], phases));
    if (total == 0)
      miss("no event reached its bit");
    $display("irq merge: %s at %0.2f MHz worst %0.4f pclk cycles against %0.2f, isolated %0.4f to %0.4f, %0d events timed",
             clock, 1.0e3 / core_period(), worst, bound, least, most, total);

    // These lines stand whatever the number of misses before them.
    if (over_bound > 0)
      $display("MISS report: %0d C events over %0.2f pclk cycles", over_bound, bound);
    if (outside_isolated > 0)
      $display("MISS report: %0d isolated events outside %0.0f to %0.0f pclk cycles", outside_isolated,
               ISOLATED_EARLIEST, ISOLATED_LATEST);
  endtask

  initial begin
    string clock;
    int    phases;

    clock = "a";
    phases = 160;
    void'($value$plusargs("clock=%s", clock));
    void'($value$plusargs("period_ns=%f", period_a));
    void'($value$plusargs("phases=%d", phases));
    if (!$value$plusargs("bound=%f", bound)) begin
      $display("MISS start: no +bound given");
      $display("BENCH FAIL");
      $error("no bound");
      $finish;
    end
    select_b = clock == "b";
    clock = select_b ? "clk_b" : "clk_a";

    // A trial takes under a microsecond.
    fork
      begin
        #(real'(phases * PATTERNS) * 2.0e3 + 100.0e3);
        $display("MISS watchdog: still running at %0.1f us", $realtime / 1.0e3);
        $display("BENCH FAIL");
        $error("watchdog expired");
        $finish;
      end
    join_none

    bring_up();
    for (int phase_index = 0; phase_index < phases; phase_index++)
      for (int rotation = 0; rotation < PATTERNS; rotation++) begin
        realtime phase;
        phase = (real'(phase_index) + 0.5) * PERIOD_PCLK / real'(phases);
        phase_name = $sformatf("phase %0.3f ns, rotation %0d", phase, rotation);
        trial(phase, rotation);
      end
    phase_name = "report";
    report(clock, phases);

    if (misses == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d misses", misses);
      $error("%0d misses", misses);
    end
    $finish;
  end

endmodule
