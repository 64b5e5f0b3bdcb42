// Clock switch sweep in both directions under live traffic, on the routed netlist.
`timescale 1ns / 1ps

module switch_tb;

  import switch_probe_pkg::PIN_COUNT;
  import switch_probe_pkg::GATED;

  // CLOCKS
  // clk_a and clk_b run at the frequencies that the plusargs give, taken to
  // the kHz. Their edges repeat every beat, the least common multiple of the
  // two periods: 39.0625 ns at 102.4 and 76.8 MHz (4 to 3), 195.3125 ns at
  // 112.64 and 76.8 MHz (22 to 15).
  localparam realtime PERIOD_PCLK = 40.0;
  localparam realtime PERIOD_SCAN = 50.0;

  real     clk_a_mhz = 102.4;
  real     clk_b_mhz = 76.8;
  realtime period_a;
  realtime period_b;
  realtime beat = 0.0;

  // Converter inputs change 40% of the source period after its rising edge,
  // the latest that the port budget allows.
  localparam real INPUT_DELAY = 0.4;

  // REGISTERS
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] CORE_CTRL   = 12'h100;
  localparam logic [11:0] CMD         = 12'h104;
  localparam logic [11:0] CORE_STATUS = 12'h108;
  localparam logic [11:0] SWEEPS      = 12'h10C;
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

  // Access cycles of a core access with the core clock stopped, which are
  // 32 wait states and the cycle that ends it
  localparam int STOPPED_ACCESS_CYCLES = 33;

  // Select arrivals aimed this far either side of a synchronizer clock edge
  localparam realtime EDGE_OFFSETS [2] = '{-0.05, 0.05};

  logic        clk_a;
  logic        clk_b;
  logic        pclk;
  logic        scan_clk;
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

  // SOURCES
  // The start times keep the edges of different clocks apart at first.
  // clk_a and clk_b take their periods at time 0, ahead of their first edge.
  switch_source #(.START(1.1)) source_a (.clk(clk_a));
  switch_source #(.START(2.3)) source_b (.clk(clk_b));
  switch_source #(.PERIOD(PERIOD_PCLK), .START(3.7)) source_pclk (.clk(pclk));
  switch_source #(.PERIOD(PERIOD_SCAN), .START(4.9)) source_scan (.clk(scan_clk));

  // PERIODS AND BEAT
  function automatic int common_divisor(input int first, input int second);
    int rest;

    while (second != 0) begin
      rest = first % second;
      first = second;
      second = rest;
    end
    return first;
  endfunction

  task automatic set_clocks();
    int clk_a_khz;
    int clk_b_khz;

    void'($value$plusargs("clk_a_mhz=%f", clk_a_mhz));
    void'($value$plusargs("clk_b_mhz=%f", clk_b_mhz));
    clk_a_khz = int'(clk_a_mhz * 1000.0);
    clk_b_khz = int'(clk_b_mhz * 1000.0);
    period_a = 1.0e6 / clk_a_khz;
    period_b = 1.0e6 / clk_b_khz;
    source_a.period = period_a;
    source_b.period = period_b;
    beat = 1.0e6 / common_divisor(clk_a_khz, clk_b_khz);
  endtask

  // PROBES
  // The mux cells keep their instance names through the flow. The register
  // clock pins and the select synchronizers come from the netlist.
  wire mux_out  = dut.\u_clk_mux/u_or .X;
  wire gated_a  = dut.\u_clk_mux/u_gate_a .X;
  wire gated_b  = dut.\u_clk_mux/u_gate_b .X;
  wire enable_a = dut.\u_clk_mux/u_gate_a .B;
  wire enable_b = dut.\u_clk_mux/u_gate_b .B;
  wire clk_core = dut.\u_test_mux_core/u_mux .X;

  wire [PIN_COUNT-1:0] pins;
  wire                 select_d_a;
  wire                 select_clock_a;
  wire                 select_d_b;
  wire                 select_clock_b;

  switch_probes probes (
    .pins           (pins),
    .select_d_a     (select_d_a),
    .select_clock_a (select_clock_a),
    .select_d_b     (select_d_b),
    .select_clock_b (select_clock_b)
  );

  // EDGE LOG
  // Every change of the mux output, both gated clocks, rst_n, and the data
  // and clock pins of both select synchronizers, with the time in ns.
  bit logging = 1'b0;

  always @(mux_out) if (logging) $display("EDGE mux_out %0.4f %b", $realtime, mux_out);
  always @(gated_a) if (logging) $display("EDGE gated_a %0.4f %b", $realtime, gated_a);
  always @(gated_b) if (logging) $display("EDGE gated_b %0.4f %b", $realtime, gated_b);
  always @(select_d_a) if (logging) $display("EDGE select_d_a %0.4f %b", $realtime, select_d_a);
  always @(select_d_b) if (logging) $display("EDGE select_d_b %0.4f %b", $realtime, select_d_b);
  always @(posedge select_clock_a) if (logging) $display("EDGE select_clock_a %0.4f 1", $realtime);
  always @(posedge select_clock_b) if (logging) $display("EDGE select_clock_b %0.4f 1", $realtime);
  always @(rst_n) if (logging) $display("EDGE rst_n %0.4f %b", $realtime, rst_n);

  // SYNCHRONIZER CLOCK DELAYS
  // From a source pin to the select synchronizer's clock pin, for aiming the
  // CTRL writes. The insertion is far below a period.
  realtime rise_a;
  realtime rise_b;
  realtime clock_delay_a = -1.0;
  realtime clock_delay_b = -1.0;
  realtime select_change_a;
  realtime select_change_b;

  always @(posedge clk_a) rise_a = $realtime;
  always @(posedge clk_b) rise_b = $realtime;
  always @(posedge select_clock_a) clock_delay_a = $realtime - rise_a;
  always @(posedge select_clock_b) clock_delay_b = $realtime - rise_b;
  always @(select_d_a) select_change_a = $realtime;
  always @(select_d_b) select_change_b = $realtime;

  // REGISTER CLOCK PINS
  // Each pin keeps its shortest high and low phase in the current window.
  // The windows are the stretch before the first switch, which sets each
  // pin's own limit from clk_a alone, then one window from each switch to
  // the next, then the special cases.
  bit      tracking = 1'b0;
  string   window = "base";
  realtime tracking_start;
  realtime new_source_at = 0.0;       // first pulse of the new source through its gate
  logic    pin_level [PIN_COUNT];
  realtime pin_edge [PIN_COUNT];
  realtime shortest_high [PIN_COUNT];
  realtime shortest_high_at [PIN_COUNT];
  realtime shortest_low [PIN_COUNT];
  realtime shortest_low_at [PIN_COUNT];
  realtime pin_limit [PIN_COUNT];
  bit      pin_silent [PIN_COUNT];
  realtime pin_new_rise [PIN_COUNT];
  int      unknown_pins = 0;
  int      silent_pins = 0;

  function automatic void pin_changed(input int pin, input logic level);
    realtime now;

    now = $realtime;
    if (tracking && level !== 1'b0 && level !== 1'b1) begin
      unknown_pins++;
      if (unknown_pins <= 5) $display("PINX %0d %0.4f %b", pin, now, level);
    end
    if (tracking && pin_edge[pin] >= tracking_start) begin
      if (pin_level[pin] === 1'b1 && level === 1'b0 && now - pin_edge[pin] < shortest_high[pin]) begin
        shortest_high[pin] = now - pin_edge[pin];
        shortest_high_at[pin] = pin_edge[pin];
      end
      if (pin_level[pin] === 1'b0 && level === 1'b1 && now - pin_edge[pin] < shortest_low[pin]) begin
        shortest_low[pin] = now - pin_edge[pin];
        shortest_low_at[pin] = pin_edge[pin];
      end
    end
    if (level === 1'b1 && new_source_at > 0.0 && now >= new_source_at && pin_new_rise[pin] == 0.0)
      pin_new_rise[pin] = now;
    pin_level[pin] = level;
    pin_edge[pin] = now;
  endfunction

  for (genvar pin = 0; pin < PIN_COUNT; pin++) begin : pin_watch
    always @(pins[pin]) pin_changed(pin, pins[pin]);
  end

  // Phases that end inside a window count for it, so a phase that spans
  // two windows counts for the later one.
  task automatic open_window(input string label);
    window = label;
    new_source_at = 0.0;
    for (int pin = 0; pin < PIN_COUNT; pin++) begin
      shortest_high[pin] = 1.0e9;
      shortest_low[pin] = 1.0e9;
      pin_new_rise[pin] = 0.0;
    end
  endtask

  // PINS <window> high <ns> <pin> <at> low <ns> <pin> <at> margin <ns> <pin>
  // arrival <ns> <pin> waiting <pins> active <pins>, pins by their line in the
  // probe list. The arrival of the new source counts only pins without a
  // clock gate ahead, which must all see it.
  task automatic close_window();
    int      high_pin = 0;
    int      low_pin = 0;
    int      margin_pin = 0;
    int      waiting = 0;
    int      active = 0;
    int      arrival_pin = 0;
    realtime margin = 1.0e9;
    realtime arrival = 0.0;

    for (int pin = 0; pin < PIN_COUNT; pin++) begin
      if (shortest_high[pin] < 1.0e8 || shortest_low[pin] < 1.0e8) active++;
      if (!GATED[pin] && new_source_at > 0.0 && pin_new_rise[pin] == 0.0) waiting++;
      if (shortest_high[pin] < shortest_high[high_pin]) high_pin = pin;
      if (shortest_low[pin] < shortest_low[low_pin]) low_pin = pin;
      if (window != "base") begin
        if ((shortest_high[pin] < shortest_low[pin] ? shortest_high[pin] : shortest_low[pin]) - pin_limit[pin] < margin) begin
          margin = (shortest_high[pin] < shortest_low[pin] ? shortest_high[pin] : shortest_low[pin]) - pin_limit[pin];
          margin_pin = pin;
        end
      end
      if (!GATED[pin] && pin_new_rise[pin] > arrival) begin
        arrival = pin_new_rise[pin];
        arrival_pin = pin;
      end
    end
    $display("PINS %s high %0.4f %0d %0.4f low %0.4f %0d %0.4f margin %0.4f %0d arrival %0.4f %0d waiting %0d active %0d",
             window, shortest_high[high_pin], high_pin, shortest_high_at[high_pin],
             shortest_low[low_pin], low_pin, shortest_low_at[low_pin], margin, margin_pin, arrival, arrival_pin, waiting,
             active);
  endtask

  // A pin behind a clock gate that stayed closed before the first switch has
  // no limit of its own, so it takes the lowest of the others.
  task automatic set_limits();
    realtime lowest = 1.0e9;

    for (int pin = 0; pin < PIN_COUNT; pin++) begin
      pin_limit[pin] = shortest_high[pin] < shortest_low[pin] ? shortest_high[pin] : shortest_low[pin];
      pin_silent[pin] = pin_limit[pin] > 1.0e8;
      if (pin_silent[pin]) silent_pins++;
      else if (pin_limit[pin] < lowest) lowest = pin_limit[pin];
    end
    for (int pin = 0; pin < PIN_COUNT; pin++) begin
      if (pin_silent[pin]) pin_limit[pin] = lowest;
    end
    $display("PINS count %0d silent %0d", PIN_COUNT, silent_pins);
  endtask

  int waiting_for = 0;                // 1 clk_a, 2 clk_b

  always @(posedge gated_a) if (new_source_at == 0.0 && waiting_for == 1) new_source_at = $realtime;
  always @(posedge gated_b) if (new_source_at == 0.0 && waiting_for == 2) new_source_at = $realtime;

  // CONVERTER STIMULUS
  // A new sample follows each source edge that the mux passes, so the pins
  // never change near an edge of the core clock, whichever source it has.
  int unsigned samples = 0;
  bit          all_valid = 1'b0;      // no gaps, so that a capture completes

  task automatic next_sample();
    cv_ref_i = 12'($urandom);
    cv_ref_q = 12'($urandom);
    cv_rx_i = 12'($urandom);
    cv_rx_q = 12'($urandom);
    cv_ref_valid = all_valid || ($urandom % 16) != 0;
    cv_rx_valid = all_valid || ($urandom % 16) != 0;
    samples++;
  endtask

  always @(posedge clk_a) begin
    if (enable_a === 1'b1) begin
      #(INPUT_DELAY * period_a);
      next_sample();
    end
  end

  always @(posedge clk_b) begin
    if (enable_b === 1'b1) begin
      #(INPUT_DELAY * period_b);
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
  int      wait_cycles;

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
    for (wait_cycles = 1; ; wait_cycles++) begin
      @(posedge pclk);
      if (pready === 1'b1) break;
      if (wait_cycles > 64) $fatal(1, "no pready for 0x%03h after 64 cycles at %0.3f ns", address, $realtime);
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

  // A core access that must end with pslverr in the given access cycle
  task automatic apb_refused(input logic write, input logic [11:0] address, input logic [31:0] data,
                             input int cycles, input string what);
    logic [31:0] rdata;
    logic        error;

    apb_transfer(write, address, data, rdata, error);
    if (error !== 1'b1 || wait_cycles != cycles)
      fail($sformatf("%s: access to 0x%03h ended after %0d pclk cycles with pslverr %b, expected %0d with pslverr",
                     what, address, wait_cycles, error, cycles));
  endtask

  task automatic expect_status(input logic [2:0] expected, input int polls, input string what);
    logic [31:0] status;

    for (int poll = 0; poll < polls; poll++) begin
      apb_read(STATUS, status);
      if (status[2:0] === expected) return;
    end
    fail($sformatf("%s: STATUS 0x%08h, expected 0x%0h", what, status, expected));
  endtask

  task automatic hold_status(input logic [2:0] expected, input int reads, input string what);
    logic [31:0] status;

    for (int read = 0; read < reads; read++) begin
      apb_read(STATUS, status);
      if (status[2:0] !== expected) begin
        fail($sformatf("%s: STATUS 0x%08h, expected it to stay 0x%0h", what, status, expected));
        return;
      end
    end
  endtask

  // AIMING
  // A CTRL write changes CLK_SEL at the pclk edge that ends its setup phase.
  // That edge is moved by stretching one low phase of pclk, so that the
  // select reaches the synchronizers at a chosen time. The delay from the
  // pclk edge to each synchronizer's data pin is taken from the first switch
  // of each direction.
  typedef enum int {UNAIMED, BEAT_PHASE, OLD_EDGE, NEW_EDGE} aim_t;

  realtime select_delay [2][2];      // direction (0 A to B), side (0 A)
  realtime beat_origin;              // first clk_a edge at side A's synchronizer

  function automatic realtime sync_edge(input int side, input realtime after);
    realtime delay;

    delay = side ? clock_delay_b : clock_delay_a;
    return (side ? source_b.next_rise(after - delay) : source_a.next_rise(after - delay)) + delay;
  endfunction

  task automatic aim_write(input bit to_b, input aim_t aim, input realtime target);
    realtime earliest;
    realtime arrival;
    realtime edge_end;
    int      side;

    @(posedge pclk);
    earliest = $realtime + PERIOD_PCLK;
    case (aim)
      BEAT_PHASE: begin
        arrival = earliest + select_delay[to_b][0];
        arrival = beat_origin + target + beat * $ceil((arrival - beat_origin - target) / beat);
        edge_end = arrival - select_delay[to_b][0];
      end
      OLD_EDGE, NEW_EDGE: begin
        side = (aim == OLD_EDGE) ? !to_b : to_b;
        arrival = sync_edge(side, earliest + select_delay[to_b][side] - target) + target;
        edge_end = arrival - select_delay[to_b][side];
      end
      default: edge_end = earliest;
    endcase
    source_pclk.delay_rise = edge_end - earliest;
  endtask

  // SWITCH
  // The switch is counted from the pclk edge that ends the setup phase of the
  // CTRL write, where CLK_SEL changes.
  task automatic switch_clock(input bit to_b, input aim_t aim, input realtime target);
    logic [31:0] status;
    string       direction;
    realtime     ordered;

    direction = to_b ? "A_to_B" : "B_to_A";
    apb_read(CORE_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("switch %s: no capture running, CORE_STATUS 0x%08h", direction, status));

    // The new source can pass the mux before the write's access phase ends,
    // so the window opens at the setup-phase edge itself.
    aim_write(to_b, aim, target);
    fork
      apb_write(CTRL, 32'(to_b));
      begin
        @(negedge pclk);
        @(posedge pclk);
        ordered = $realtime;
        close_window();
        if (window == "base") set_limits();
        open_window(direction);
        waiting_for = to_b ? 2 : 1;
      end
    join
    if (ordered != setup_end) $fatal(1, "switch %s: the window opened at %0.3f ns, not at the write", direction, ordered);
    $display("SWITCH %s %0.4f %s %0.4f", direction, ordered, aim.name(), target);

    expect_status(to_b ? 3'b010 : 3'b001, 16, $sformatf("switch %s", direction));
    select_delay[to_b][0] = select_change_a - ordered;
    select_delay[to_b][1] = select_change_b - ordered;

    repeat (SETTLE_EDGES) @(posedge clk_core);
    bypass = 1'b1;
    apb_read(CORE_STATUS, status);
    if (status[5] !== 1'b1 || status[0] !== 1'b0)
      fail($sformatf("switch %s: CORE_STATUS 0x%08h, expected FROZEN and the capture aborted", direction, status));
  endtask

  // Every checked edge already holds cv_out_valid to the sample two edges back, so
  // a window only has to show that the clock runs and that traffic flows. One
  // input in 16 is invalid at random, so 300 ns of clk_b (23 edges) carries about
  // 21 valid samples, and a fixed count of 20 failed on a different draw.
  task automatic run_traffic(input realtime length, input string what);
    int unsigned first_valid;
    int unsigned first_edge;

    first_valid = valid_outputs;
    first_edge = edges_checked;
    #(length);
    if (edges_checked - first_edge < 20)
      fail($sformatf("only %0d core edges checked %s", edges_checked - first_edge, what));
    if (valid_outputs - first_valid < 15)
      fail($sformatf("only %0d valid outputs %s", valid_outputs - first_valid, what));
  endtask

  // The lanes run only in the passes of an identification, behind their own
  // clock gate. A capture without gaps lets the lag search start, so that
  // the lanes are clocked through the next switch until its abort arrives.
  task automatic start_lag_search();
    logic [31:0] status;

    all_valid = 1'b1;
    apb_write(CMD, 32'h1);
    for (int poll = 0; poll < 100; poll++) begin
      apb_read(CORE_STATUS, status);
      if (status[3:1] === 3'd2) break;
      if (poll == 99) fail($sformatf("no lag search after a capture without gaps, CORE_STATUS 0x%08h", status));
    end
    $display("LAG SEARCH %0.4f", $realtime);
  endtask

  task automatic switch_pair(input aim_t aim, input realtime target, input bit lanes = 1'b0);
    for (int to_b = 1; to_b >= 0; to_b--) begin
      if (lanes) start_lag_search();
      switch_clock(to_b, aim, target);
      all_valid = 1'b0;
      apb_write(CMD, 32'h1);
      run_traffic(300.0 + real'($urandom_range(0, 9999)) / 1000.0, $sformatf("after a switch to clk_%s", to_b ? "b" : "a"));
    end
  endtask

  // SPECIAL CASES
  task automatic stop_source(input bit side_b, input bit level);
    if (side_b) begin
      source_b.stop_level = level;
      source_b.run = 1'b0;
      wait (source_b.stopped);
    end else begin
      source_a.stop_level = level;
      source_a.run = 1'b0;
      wait (source_a.stopped);
    end
    $display("STOP clk_%s %0.4f %b", side_b ? "b" : "a", $realtime, level);
  endtask

  task automatic start_source(input bit side_b);
    if (side_b) source_b.run = 1'b1;
    else source_a.run = 1'b1;
    $display("START clk_%s %0.4f", side_b ? "b" : "a", $realtime);
  endtask

  // Output checking restarts with an empty history once the core runs again.
  task automatic resume_checking(input string what);
    repeat (4) @(posedge clk_core);
    history.delete();
    checking = 1'b1;
    run_traffic(300.0, what);
  endtask

  // A switch towards clk_b while clk_b is stopped closes side A, leaves the
  // core clock stopped, and completes once clk_b starts.
  task automatic switch_to_stopped();
    logic [31:0] value;
    string       what;

    what = "switch to a stopped clk_b";
    stop_source(1'b1, 1'b0);
    #(200.0);
    apb_write(CTRL, 32'h1);
    $display("CASE stopped_target write %0.4f", setup_end);
    expect_status(3'b000, 16, what);
    hold_status(3'b000, 4, what);
    apb_refused(1'b1, SWEEPS, 32'h15, STOPPED_ACCESS_CYCLES, what);
    $display("CASE stopped_target refused %0d", wait_cycles);

    waiting_for = 2;
    new_source_at = 0.0;
    start_source(1'b1);
    expect_status(3'b010, 16, what);
    if (new_source_at == 0.0) fail($sformatf("%s: clk_b never passed the mux", what));
    $display("CASE stopped_target done %0.4f", new_source_at);

    // The write that was refused is held and takes effect once the clock returns.
    apb_read(SWEEPS, value);
    if (value[7:0] !== 8'h15) fail($sformatf("%s: SWEEPS 0x%02h, the held write of 0x15 was lost", what, value[7:0]));
    resume_checking("after the switch to clk_b that waited for it");
  endtask

  // The selected source stops. Core accesses time out, the switch away from
  // it never finishes, and rst_n clears both sides. Recovery then switches to
  // the source that runs.
  task automatic recover_stopped(input bit side_b, input bit level);
    logic [31:0] value;
    logic        error;
    logic [2:0]  selected;
    string       what;

    what = $sformatf("clk_%s stopped %s", side_b ? "b" : "a", level ? "high" : "low");
    selected = side_b ? 3'b010 : 3'b001;
    stop_source(side_b, level);
    #(200.0);
    hold_status(selected, 2, what);
    apb_refused(1'b0, CORE_STATUS, 32'h0, STOPPED_ACCESS_CYCLES, what);
    $display("CASE stopped_source %s refused %0d", side_b ? "clk_b" : "clk_a", wait_cycles);
    apb_write(CTRL, 32'(!side_b));
    repeat (20) @(posedge pclk);
    hold_status(selected, 2, $sformatf("%s, switch away", what));

    checking = 1'b0;
    rst_n = 1'b0;
    #(5.0);
    if (enable_a !== 1'b0 || enable_b !== 1'b0 || mux_out !== 1'b0)
      fail($sformatf("%s: enables %b %b and mux output %b with rst_n low", what, enable_a, enable_b, mux_out));
    #(4 * PERIOD_PCLK - 5.0);
    rst_n = 1'b1;
    $display("CASE stopped_source %s reset %0.4f", side_b ? "clk_b" : "clk_a", $realtime);

    // CLK_SEL is 0 again. With clk_a stopped neither side turns on, and with
    // clk_b stopped side A turns on by itself.
    repeat (3) @(posedge pclk);
    apb_transfer(1'b0, CTRL, 32'h0, value, error);
    if (value[0] !== 1'b0 || error !== 1'b0) fail($sformatf("%s: CTRL 0x%08h after rst_n", what, value));
    if (side_b) begin
      expect_status(3'b001, 16, $sformatf("%s, after rst_n", what));
    end else begin
      repeat (8) @(posedge pclk);
      hold_status(3'b100, 4, $sformatf("%s, after rst_n", what));
      apb_refused(1'b0, CORE_STATUS, 32'h0, 1, $sformatf("%s, core in reset", what));
      waiting_for = 2;
      new_source_at = 0.0;
      apb_write(CTRL, 32'h1);
      $display("CASE stopped_source clk_a select %0.4f %0d", setup_end, wait_cycles);
      expect_status(3'b010, 16, $sformatf("%s, switch to clk_b", what));
      if (new_source_at == 0.0) fail($sformatf("%s: clk_b never passed the mux", what));
      $display("CASE stopped_source clk_a done %0.4f", new_source_at);
    end

    apb_write(SWEEPS, 32'h2A);
    apb_read(SWEEPS, value);
    if (value[7:0] !== 8'h2A) fail($sformatf("%s: SWEEPS 0x%02h after recovery, expected 0x2a", what, value[7:0]));
    resume_checking($sformatf("after recovery from %s", what));
    start_source(side_b);
  endtask

  // SEQUENCE
  int  sweep = 16;
  int  duty_percent = 50;
  real duty;

  initial begin
    logic [31:0] rdata;

    void'($value$plusargs("sweep=%d", sweep));
    void'($value$plusargs("duty=%d", duty_percent));
    duty = duty_percent / 100.0;
    source_a.duty = duty;
    source_b.duty = duty;
    set_clocks();
    $display("SOURCES clk_a %0.9f clk_b %0.9f duty %0.2f", period_a, period_b, duty);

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
    tracking = 1'b1;
    tracking_start = $realtime;
    open_window("base");

    // LIVE PATH ON CLK_A
    // Taps, LMS and tracker are live and a capture is running, so the estimate
    // is checked only for being present until the first switch freezes it.
    foreach (TAPS[tap]) apb_write(W0_I + 12'(4 * tap), TAPS[tap]);
    apb_write(BULK, 32'h0000_0205);
    apb_write(CORE_CTRL, CORE_CTRL_LIVE);
    apb_write(CMD, 32'h1);
    run_traffic(600.0, "on clk_a");
    if (estimate_seen == 0) fail("no output carried an estimate before the first switch");
    if (clock_delay_a < 0.0 || clock_delay_b < 0.0) $fatal(1, "no clock edge at a select synchronizer");
    beat_origin = source_a.next_rise(0.0) + clock_delay_a;
    $display("BEAT %0.4f %0.4f", beat_origin, beat);

    // SWEEP
    // The first pair is not aimed and gives the delays of the select, with
    // the lanes running. The aimed pairs spread the select over the beat, then place it just ahead
    // of and just behind an edge of the old and of the new source. After the
    // first switch the estimate stays zero, so every output is checked right
    // through the later switches, and each switch aborts a capture started
    // before it.
    switch_pair(UNAIMED, 0.0, 1'b1);
    for (int point = 0; point < sweep; point++) switch_pair(BEAT_PHASE, (point + 0.5) * beat / sweep);
    foreach (EDGE_OFFSETS[offset]) switch_pair(OLD_EDGE, EDGE_OFFSETS[offset]);
    foreach (EDGE_OFFSETS[offset]) switch_pair(NEW_EDGE, EDGE_OFFSETS[offset]);
    $display("SWEEP END %0.4f", $realtime);
    close_window();
    open_window("special");

    // SPECIAL CASES
    // The pins stay watched, and rst_n may cut a phase only while it is low.
    switch_to_stopped();
    recover_stopped(1'b1, 1'b0);
    recover_stopped(1'b0, 1'b1);
    close_window();

    checking = 1'b0;
    logging = 1'b0;
    $display("checked %0d core edges, %0d valid outputs, %0d with the estimate forced to zero, %0d samples driven",
             edges_checked, valid_outputs, bypass_checked, samples);
    if (unknown_pins > 0) fail($sformatf("%0d unknown levels at register clock pins", unknown_pins));
    if (errors > 0) $error("%0d errors", errors);
    else $display("SWITCH BENCH PASS");
    $display("SWITCH RUN END %0.4f", $realtime);
    $finish;
  end

  // WATCHDOG
  // A pair of switches takes under 4 us and each aimed write waits up to a
  // beat more, the special cases take about 20 us, and the two captures
  // without gaps about 25 us. The limit waits until the plusargs are read.
  initial begin
    realtime limit;

    wait (beat > 0.0);
    limit = (80.0 + 4.0 * (sweep + 5)) * 1us + 2 * beat * (sweep + 5);
    #(limit);
    $fatal(1, "watchdog: the sequence did not finish by %0.3f ns", $realtime);
  end

endmodule
