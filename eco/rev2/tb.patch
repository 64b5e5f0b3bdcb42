diff -ru a/tb/ec_tb_out_clip.sv b/tb/ec_tb_out_clip.sv
--- a/tb/ec_tb_out_clip.sv
+++ b/tb/ec_tb_out_clip.sv
@@ -0,0 +1,369 @@
+`timescale 1ns / 1fs
+module ec_tb_out_clip
+  import ec_tb_pkg::*;
+(
+  input logic        clk_a,
+  input logic        clk_b,
+  input logic        pclk,
+  input logic        rst_n,
+  input logic        presetn,
+  input logic [13:0] cv_out_i,
+  input logic [13:0] cv_out_q,
+  input logic        cv_out_valid,
+  input logic [11:0] paddr,
+  input logic        psel,
+  input logic        penable,
+  input logic        pwrite,
+  input logic [31:0] pwdata,
+  input logic [31:0] prdata,
+  input logic        pready,
+  input logic        pslverr,
+  input logic        irq
+);
+
+  localparam int      REPORT_LIMIT = 8;
+  localparam realtime SAMPLE_DELAY = 0.5;
+  localparam realtime MARGIN       = 0.5;
+  localparam int      MERGE_CYCLES = 16;
+  localparam int      QUIET_CYCLES = 32;   // core cycles without an event before one that is timed exactly
+  localparam int      SET_EARLIEST = 2;    // pclk cycles from the event to IRQ_STATUS[3]
+  localparam int      SET_LATEST   = 4;
+
+  // TIMED must set the bit within its window. LATE follows another event and
+  // may merge with it or wait for its synchronizer. DROPPABLE may be lost.
+  typedef enum int {TIMED, LATE, DROPPABLE} kind_t;
+
+  localparam int BIT_CLEAR  = 0;
+  localparam int BIT_SET    = 1;
+  localparam int BIT_EITHER = 2;
+
+  realtime     event_time [$];
+  kind_t       event_kind [$];
+  realtime     clear_time [$];
+  realtime     reset_time   = -1.0e9;
+  realtime     release_time = -1.0e9;
+  realtime     switch_time  = -1.0e9;
+  bit          clk_sel      = 1'b0;
+  logic [3:0]  enable       = '0;
+  logic [3:0]  enable_before = '0;
+  realtime     enable_since = 0.0;
+
+  source_t     core         = FROM_A;
+  realtime     last_a       = -1.0;
+  realtime     last_b       = -1.0;
+  bit          clipped_last = 1'b0;
+  logic        irq_last     = 1'b0;
+
+  int unsigned misses       = 0;
+  int unsigned events       = 0;
+  int unsigned reads        = 0;
+  int unsigned reads_judged = 0;
+  int unsigned irq_judged   = 0;
+  int unsigned timed_measured = 0;
+  real         delay_least  = 99.0;
+  real         delay_most   = 0.0;
+  realtime     last_event   = -1.0;
+  realtime     last_set     = -1.0;   // pclk edge of the last rise seen on irq with only OUT_CLIP enabled
+
+  // Segment of a program: valid outputs counted from its start, full-scale
+  // ones among them, and whether the bit was seen set meanwhile.
+  bit          segment_open  = 1'b0;
+  int          segment_valid = 0;
+  int          segment_clips = 0;
+  int          segment_first = -1;
+  int          segment_last  = -1;
+  bit          seen_set      = 1'b0;
+
+  task automatic miss(input string text);
+    misses = misses + 1;
+    if (misses <= REPORT_LIMIT)
+      $display("MISS out_clip: %s at %0t", text, $realtime);
+  endtask
+
+  function automatic bit full_scale(input logic [13:0] value);
+    return value == 14'h1FFF || value == 14'h2000;
+  endfunction
+
+  // WINDOWS
+  function automatic realtime earliest(input int index);
+    return event_time[index] + SET_EARLIEST * PERIOD_PCLK - MARGIN;
+  endfunction
+
+  function automatic realtime latest(input int index);
+    realtime late;
+    late = event_kind[index] == TIMED ? 0.0 : MERGE_CYCLES * PERIOD_CLK_B;
+    return event_time[index] + SET_LATEST * PERIOD_PCLK + late + MARGIN;
+  endfunction
+
+  function automatic realtime clear_before(input realtime at);
+    realtime found;
+    found = -1.0e9;
+    foreach (clear_time[k])
+      if (clear_time[k] <= at + MARGIN && clear_time[k] > found)
+        found = clear_time[k];
+    return found;
+  endfunction
+
+  function automatic logic [3:0] enable_at(input realtime at);
+    return at >= enable_since ? enable : enable_before;
+  endfunction
+
+  // The bit as the register holds it after the pclk edge at time at. An event
+  // set in the same cycle as a clear survives it.
+  function automatic int predict(input realtime at);
+    realtime cleared;
+    bit      may;
+    bit      must;
+    if (at >= reset_time - MARGIN && at <= reset_time + 2.0 * PERIOD_PCLK + MARGIN)
+      return BIT_EITHER;
+    cleared = clear_before(at);
+    may = 1'b0;
+    must = 1'b0;
+    foreach (event_time[k]) begin
+      if (event_time[k] > at || latest(k) < cleared)
+        continue;
+      if (earliest(k) <= at)
+        may = 1'b1;
+      if (event_kind[k] != DROPPABLE && earliest(k) >= cleared && latest(k) <= at)
+        must = 1'b1;
+    end
+    return must ? BIT_SET : may ? BIT_EITHER : BIT_CLEAR;
+  endfunction
+
+  // Old events are cut down to one witness of each kind once no recent clear
+  // can still be judged against them.
+  task automatic prune(input realtime now);
+    realtime cleared;
+    realtime old;
+    realtime kept_time [$];
+    kind_t   kept_kind [$];
+    bit      witness_set;
+    bit      witness_either;
+    if (clear_time.size() > 0) begin
+      cleared = clear_time[$];
+      if (cleared > now - 3.0 * PERIOD_PCLK)
+        return;
+      clear_time.delete();
+      clear_time.push_back(cleared);
+    end
+    else
+      cleared = -1.0e9;
+    old = now - 3.0 * PERIOD_PCLK;
+    witness_set = 1'b0;
+    witness_either = 1'b0;
+    foreach (event_time[k]) begin
+      if (latest(k) < old && latest(k) < cleared)
+        continue;
+      if (latest(k) >= old) begin
+        kept_time.push_back(event_time[k]);
+        kept_kind.push_back(event_kind[k]);
+      end
+      else if (event_kind[k] != DROPPABLE && earliest(k) >= cleared) begin
+        if (!witness_set) begin
+          kept_time.push_back(event_time[k]);
+          kept_kind.push_back(event_kind[k]);
+        end
+        witness_set = 1'b1;
+      end
+      else begin
+        if (!witness_either) begin
+          kept_time.push_back(event_time[k]);
+          kept_kind.push_back(event_kind[k]);
+        end
+        witness_either = 1'b1;
+      end
+    end
+    event_time = kept_time;
+    event_kind = kept_kind;
+  endtask
+
+  // EVENTS AT THE PINS
+  // The core clock is the source whose edge moved the outputs last.
+  always @(posedge clk_a)
+    last_a = $realtime;
+
+  always @(posedge clk_b)
+    last_b = $realtime;
+
+  always @(cv_out_i or cv_out_q or cv_out_valid) begin
+    if ($realtime == last_a && $realtime != last_b)
+      core = FROM_A;
+    else if ($realtime == last_b && $realtime != last_a)
+      core = FROM_B;
+  end
+
+  task automatic record_event(input realtime at);
+    kind_t kind;
+    kind = TIMED;
+    if (last_event >= 0.0 && at - last_event < QUIET_CYCLES * PERIOD_CLK_B)
+      kind = LATE;
+    if (at >= switch_time - 2.0 * PERIOD_CLK_B && at <= switch_time + 10.0 * PERIOD_PCLK + 24.0 * PERIOD_CLK_B)
+      kind = DROPPABLE;
+    if (at <= release_time + CORE_READY_NS + 3.0 * PERIOD_PCLK)
+      kind = DROPPABLE;
+    event_time.push_back(at);
+    event_kind.push_back(kind);
+    last_event = at;
+    events = events + 1;
+  endtask
+
+  // The core raises the event at the edge after the sample is at the pins.
+  task automatic core_edge(input realtime at);
+    bit clip;
+    if (clipped_last)
+      record_event(at);
+    clipped_last = 1'b0;
+    if (rst_n !== 1'b1 || cv_out_valid !== 1'b1 || $isunknown({cv_out_i, cv_out_q}))
+      return;
+    clip = full_scale(cv_out_i) || full_scale(cv_out_q);
+    clipped_last = clip;
+    if (segment_open) begin
+      if (clip) begin
+        if (segment_clips == 0)
+          segment_first = segment_valid;
+        segment_last = segment_valid;
+        segment_clips = segment_clips + 1;
+      end
+      segment_valid = segment_valid + 1;
+    end
+  endtask
+
+  always @(posedge clk_a) begin
+    realtime at;
+    at = $realtime;
+    #(SAMPLE_DELAY);
+    if (core == FROM_A)
+      core_edge(at);
+  end
+
+  always @(posedge clk_b) begin
+    realtime at;
+    at = $realtime;
+    #(SAMPLE_DELAY);
+    if (core == FROM_B)
+      core_edge(at);
+  end
+
+  // RESET
+  // rst_n clears the core's event state and the pclk registers, and an event
+  // on its way is lost.
+  always @(negedge rst_n) begin
+    reset_time = $realtime;
+    event_time.delete();
+    event_kind.delete();
+    clear_time.delete();
+    clipped_last = 1'b0;
+    last_event = -1.0;
+    enable_before = '0;
+    enable = '0;
+    enable_since = $realtime;
+    clk_sel = 1'b0;
+  end
+
+  always @(posedge rst_n)
+    release_time = $realtime;
+
+  // BUS AND IRQ
+  // A pclk register is written at the edge that ends the setup phase, or in
+  // the access phase where presetn's synchronizer held the transfer back. A
+  // read returns the register as it was after the edge before that.
+  task automatic judge_read(input logic value, input realtime at);
+    int want;
+    reads = reads + 1;
+    if (value === 1'b1)
+      seen_set = 1'b1;
+    want = predict(at);
+    if (want == BIT_EITHER)
+      return;
+    reads_judged = reads_judged + 1;
+    if (value !== want[0])
+      miss($sformatf("IRQ_STATUS[3] reads %b, expected %0d for the register at %0.1f ns", value, want, at));
+  endtask
+
+  task automatic judge_irq(input realtime now);
+    realtime    at;
+    logic [3:0] mask;
+    int         want;
+    at = now - 2.0 * PERIOD_PCLK;
+    mask = enable_at(at);
+    if (!mask[IRQ_OUT_CLIP] || now - reset_time < 3.0 * PERIOD_PCLK)
+      return;
+    want = predict(at);
+    if (mask == 4'b1000 && irq === 1'b1)
+      seen_set = 1'b1;
+    if (mask == 4'b1000 && want != BIT_EITHER) begin
+      irq_judged = irq_judged + 1;
+      if (irq !== want[0])
+        miss($sformatf("irq is %b with only OUT_CLIP enabled, expected %0d for IRQ_STATUS at %0.1f ns", irq, want, at));
+    end
+    else if (want == BIT_SET && irq !== 1'b1) begin
+      irq_judged = irq_judged + 1;
+      miss($sformatf("irq is %b with OUT_CLIP set and enabled at %0.1f ns", irq, at));
+    end
+
+    // A rise with only OUT_CLIP enabled gives the edge that set the bit.
+    if (mask == 4'b1000 && irq === 1'b1 && irq_last === 1'b0) begin
+      last_set = at;
+      foreach (event_time[k])
+        if (event_kind[k] == TIMED && earliest(k) <= at && latest(k) >= at) begin
+          real delay;
+          delay = (at - event_time[k]) / PERIOD_PCLK;
+          timed_measured = timed_measured + 1;
+          if (delay < delay_least)
+            delay_least = delay;
+          if (delay > delay_most)
+            delay_most = delay;
+          break;
+        end
+    end
+  endtask
+
+  // Once a switch has had time to complete, the core runs on the selected
+  // source even where a held stream leaves the outputs unchanged.
+  always @(posedge pclk) begin
+    realtime now;
+    now = $realtime;
+    if (now > switch_time + 10.0 * PERIOD_PCLK + 24.0 * PERIOD_CLK_B)
+      core = clk_sel ? FROM_B : FROM_A;
+    judge_irq(now);
+    irq_last = irq;
+
+    if (presetn === 1'b1 && psel === 1'b1 && pwrite === 1'b1 && (penable === 1'b0 || pready === 1'b0)) begin
+      if (paddr == ADDR_IRQ_STATUS && pwdata[IRQ_OUT_CLIP])
+        clear_time.push_back(now);
+      if (paddr == ADDR_IRQ_ENABLE) begin
+        enable_before = enable_at(now - MARGIN);
+        enable = pwdata[3:0];
+        enable_since = now;
+      end
+      if (paddr == ADDR_CTRL && pwdata[CTRL_CLK_SEL] != clk_sel) begin
+        clk_sel = pwdata[CTRL_CLK_SEL];
+        switch_time = now;
+      end
+    end
+    if (psel === 1'b1 && penable === 1'b1 && pready === 1'b1 && pwrite === 1'b0 && pslverr === 1'b0
+        && paddr == ADDR_IRQ_STATUS)
+      judge_read(prdata[IRQ_OUT_CLIP], now - 2.0 * PERIOD_PCLK);
+    prune(now);
+  end
+
+  // SEGMENTS
+  task automatic segment_start();
+    segment_open = 1'b1;
+    segment_valid = 0;
+    segment_clips = 0;
+    segment_first = -1;
+    segment_last = -1;
+    seen_set = 1'b0;
+  endtask
+
+  task automatic segment_stop();
+    segment_open = 1'b0;
+  endtask
+
+  // The bit must be clear once no event can still reach it.
+  function automatic bit settled(input realtime now);
+    return last_event < 0.0 || now > last_event + SET_LATEST * PERIOD_PCLK + MERGE_CYCLES * PERIOD_CLK_B + 2.0 * MARGIN;
+  endfunction
+
+endmodule
diff -ru a/tb/ec_tb_pkg.sv b/tb/ec_tb_pkg.sv
--- a/tb/ec_tb_pkg.sv
+++ b/tb/ec_tb_pkg.sv
@@ -26,7 +26,7 @@
 
   // FIELDS
   localparam logic [15:0] ID_MAGIC         = 16'h5EC0;
-  localparam logic [7:0]  ID_VERSION       = 8'd1;
+  localparam logic [7:0]  ID_VERSION       = 8'd2;
 
   localparam int CTRL_CLK_SEL              = 0;
 
@@ -37,6 +37,7 @@
   localparam int IRQ_COMMIT                = 0;
   localparam int IRQ_TRACK_LIMIT           = 1;
   localparam int IRQ_IDENT_ERROR           = 2;
+  localparam int IRQ_OUT_CLIP              = 3;
 
   localparam int CORE_CTRL_EC_ENABLE       = 0;
   localparam int CORE_CTRL_LMS_ENABLE      = 1;
@@ -81,6 +82,7 @@
   localparam logic [7:0] OP_LOOP_TAIL    = 8'h0C;
   localparam logic [7:0] OP_IRQ          = 8'h0D;
   localparam logic [7:0] OP_WAIT_STREAM  = 8'h0E;
+  localparam logic [7:0] OP_CLIP         = 8'h0F;
 
   // stream modes
   localparam int STREAM_FREE      = 0;
diff -ru a/tb/sentosa_ec_tb.sv b/tb/sentosa_ec_tb.sv
--- a/tb/sentosa_ec_tb.sv
+++ b/tb/sentosa_ec_tb.sv
@@ -116,6 +116,26 @@
 
   ec_tb_watchdog u_watchdog ();
 
+  ec_tb_out_clip u_out_clip (
+    .clk_a        (clk_a),
+    .clk_b        (clk_b),
+    .pclk         (pclk),
+    .rst_n        (rst_n),
+    .presetn      (presetn),
+    .cv_out_i     (cv_out_i),
+    .cv_out_q     (cv_out_q),
+    .cv_out_valid (cv_out_valid),
+    .paddr        (paddr),
+    .psel         (psel),
+    .penable      (penable),
+    .pwrite       (pwrite),
+    .pwdata       (pwdata),
+    .prdata       (prdata),
+    .pready       (pready),
+    .pslverr      (pslverr),
+    .irq          (irq)
+  );
+
   // MISSES
   localparam int REPORT_LIMIT = 40;
 
@@ -287,7 +307,8 @@
   // PROGRAMS
   // A case from tests/cases is a program of four-word operations, a file of
   // stimulus words and a file of expected outputs, all made by the model.
-  localparam int PROGRAM_DEPTH = 4096;
+  localparam int    PROGRAM_DEPTH = 4096;
+  localparam string CASES = "build/rev2/src/tests/cases/";   // written by the patched model
 
   logic [31:0] program_words [0:PROGRAM_DEPTH-1];
   int          watch_up = 0;
@@ -304,6 +325,7 @@
     logic [31:0] bulk;
     logic [2:0]  last_s;
     watch = (mode & STREAM_WATCH) != 0;
+    u_out_clip.segment_start();
     if (dual)
       u_monitor.expect_dual(expect_first, period, DUAL_TRANSITION_LIMIT);
     else
@@ -331,8 +353,11 @@
         last_s = bulk[10:8];
       end
     end
+    else
+      poll_out_clip();
     wait (u_converter.mode != STREAM && u_converter.mode != ARMED);
     wait_a(8);
+    u_out_clip.segment_stop();
 
     if (dual)
       u_monitor.dual_finish();
@@ -340,6 +365,46 @@
       miss($sformatf("program: %0d of %0d outputs of the segment did not appear", u_monitor.remaining, outputs));
   endtask
 
+  // While a segment streams, IRQ_STATUS is read back to back and OUT_CLIP is
+  // cleared whenever it is found set, so that every read is judged against
+  // the events at the pins.
+  task automatic poll_out_clip();
+    logic [31:0] data;
+    while (u_converter.mode == STREAM || u_converter.mode == ARMED) begin
+      reg_read(ADDR_IRQ_STATUS, data);
+      if (data[IRQ_OUT_CLIP])
+        reg_write(ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP);
+    end
+  endtask
+
+  // The model gives the full-scale outputs of the segment just streamed. Once
+  // every event has had time to arrive, OUT_CLIP must have been seen set if
+  // there were any and never otherwise, and it is cleared for the next one.
+  task automatic check_clips(input int step, input int count, input int first, input int last);
+    logic [31:0] data;
+    string       what;
+    what = $sformatf("program step %0d", step);
+    if (u_out_clip.segment_clips != count
+        || (count > 0 && (u_out_clip.segment_first != first || u_out_clip.segment_last != last)))
+      miss($sformatf("%s: %0d full-scale outputs from sample %0d to %0d, the model has %0d from %0d to %0d", what,
+                     u_out_clip.segment_clips, u_out_clip.segment_first, u_out_clip.segment_last, count, first, last));
+    while (!u_out_clip.settled($realtime))
+      wait_p(1);
+    reg_read(ADDR_IRQ_STATUS, data);
+    if (count > 0)
+      check(u_out_clip.seen_set, $sformatf("%s: OUT_CLIP never seen set over %0d full-scale outputs", what, count));
+    else
+      check(!u_out_clip.seen_set, $sformatf("%s: OUT_CLIP seen set with no output at full scale", what));
+    if (data[IRQ_OUT_CLIP]) begin
+      reg_write(ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP);
+      reg_read(ADDR_IRQ_STATUS, data);
+      check(!data[IRQ_OUT_CLIP], $sformatf("%s: OUT_CLIP still set after its clear", what));
+    end
+    if (count > 0)
+      $display("out_clip: %s, %0d of %0d outputs at full scale from sample %0d", what, count, u_out_clip.segment_valid,
+               first);
+  endtask
+
   task automatic check_window(input int rx_energy, input int min_centi_db, input int peak_limit);
     real residual;
     real erle;
@@ -388,7 +453,7 @@
     int unsigned valid_before;
     realtime     started;
 
-    base = {"tests/cases/", name};
+    base = {CASES, name};
     for (int k = 0; k < PROGRAM_DEPTH; k++)
       program_words[k] = 32'hFFFF_FFFF;
     $readmemh({base, ".prog.hex"}, program_words);
@@ -464,6 +529,8 @@
         end
         OP_WAIT_STREAM:
           wait (u_converter.mode != STREAM && u_converter.mode != ARMED);
+        OP_CLIP:
+          check_clips(pc / 4 - 1, int'(a), int'(b), int'(c));
         OP_IRQ: begin
           wait_p(4);
           if (irq !== a[0])
@@ -528,7 +595,7 @@
     new_source = to_b ? FROM_B : FROM_A;
 
     // IDENTIFICATION UNDER TRAFFIC
-    reg_write(ADDR_IRQ_STATUS, 32'h7);
+    reg_write(ADDR_IRQ_STATUS, 32'hF);
     reg_write(ADDR_CMD, 32'(1) << CMD_START);
     wait_phase(PHASE_SEARCH, 400, what);
     read_taps(taps_first);
@@ -953,7 +1020,7 @@
     wait_core_ready(what);
     reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, what);
     reg_expect(ADDR_STATUS, 32'(1) << STATUS_CLK_A_ON, 32'hFFFF_FFFF, what);
-    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, what);
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, ~(32'(1) << IRQ_OUT_CLIP), what);
     reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, what);
     reg_expect(ADDR_CORE_CTRL, CORE_CTRL_RESET, 32'hFFFF_FFFF, what);
     reg_expect(ADDR_CORE_STATUS, 32'h0, 32'hFFFF_FFFF, what);
@@ -1240,6 +1307,285 @@
                                     lag));
   endtask
 
+  // OUT_CLIP
+  // With the canceller off an output is sat14(4 rx). Each case plays one
+  // sample on a held, valid stream, long enough after the last event for
+  // the new one to be timed exactly, and reads the bit back.
+  localparam logic [51:0] QUIET_WORD = {4'b0011, 48'h0};
+  localparam logic [11:0] RX_LEAST   = 12'h800;
+  localparam logic [11:0] REF_MOST   = 12'h7FF;
+  localparam int          QUIET_PCLK = 12;       // pclk cycles between cases, over 32 cycles of clk_b
+
+  function automatic logic [51:0] sample_word(input logic [11:0] ref_i, input logic [11:0] rx_i,
+                                              input logic [11:0] rx_q, input bit rx_valid);
+    return {2'b00, 1'b1, rx_valid, ref_i, 12'h0, rx_i, rx_q};
+  endfunction
+
+  task automatic one_sample(input logic [51:0] word, input logic [51:0] held);
+    u_converter.stimulus[0] = word;
+    u_converter.stream_start(0, 1, 0, 1, 0);
+    wait (u_converter.mode != STREAM && u_converter.mode != ARMED);
+    u_converter.hold(held);
+  endtask
+
+  task automatic clip_case(input logic [51:0] word, input logic [51:0] held, input bit counts, input string what);
+    int unsigned events_before;
+    logic [31:0] data;
+    real         delay;
+    wait_p(QUIET_PCLK);
+    events_before = u_out_clip.events;
+    one_sample(word, held);
+    wait_p(8);
+    check(u_out_clip.events - events_before == 32'(counts),
+          $sformatf("out_clip %s: %0d events at the pins, expected %0d", what, u_out_clip.events - events_before, counts));
+    reg_read(ADDR_IRQ_STATUS, data);
+    check(data[3:0] == 4'(counts) << IRQ_OUT_CLIP, $sformatf("out_clip %s: IRQ_STATUS reads 0x%08h", what, data));
+    if (!counts)
+      return;
+    delay = (u_out_clip.last_set - u_out_clip.last_event) / PERIOD_PCLK;
+    $display("out_clip %s: IRQ_STATUS[3] set %0.2f pclk cycles after the core raised the event", what, delay);
+    check(delay >= 2.0 && delay <= 4.0, $sformatf("out_clip %s: set %0.2f pclk cycles after the event", what, delay));
+    check(irq === 1'b1, $sformatf("out_clip %s: irq low with OUT_CLIP set and enabled", what));
+    reg_write(ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP);
+    wait_p(2);
+    check(irq === 1'b0, $sformatf("out_clip %s: irq still high after the clear", what));
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, $sformatf("out_clip %s: after the clear", what));
+  endtask
+
+  // An event meets a write-one-to-clear of its bit at each of the pclk
+  // edges after it in turn. The edge that set the bit comes from irq, and
+  // the event must never be lost: cleared only where it was set before.
+  task automatic clear_sweep(input logic [51:0] word, input logic [51:0] held);
+    int unsigned events_before;
+    realtime     set_before;
+    realtime     cleared;
+    realtime     set_at;
+    logic [31:0] data;
+    int          hits;
+    bit          want;
+    hits = 0;
+    for (int trial = 0; trial < 16; trial++) begin
+      wait_p(QUIET_PCLK);
+      wait_a($urandom_range(0, 7));
+      events_before = u_out_clip.events;
+      set_before = u_out_clip.last_set;
+      one_sample(word, held);
+      wait (u_out_clip.events != events_before);
+      repeat (trial % 4) @(posedge pclk);
+      reg_write(ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP);
+      cleared = u_apb.last_setup_end;
+      wait_p(8);
+      set_at = u_out_clip.last_set;
+      check(set_at != set_before, $sformatf("out_clip clear sweep %0d: the event was lost to the clear", trial));
+      want = set_at > cleared - 1.0;
+      if (set_at > cleared - 1.0 && set_at < cleared + 1.0)
+        hits = hits + 1;
+      reg_read(ADDR_IRQ_STATUS, data);
+      check(data[IRQ_OUT_CLIP] == want,
+            $sformatf("out_clip clear sweep %0d: set %0.1f ns after the clear, OUT_CLIP reads %0b", trial,
+                      set_at - cleared, data[IRQ_OUT_CLIP]));
+      if (data[IRQ_OUT_CLIP])
+        reg_write(ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP);
+    end
+    $display("out_clip: %0d of 16 clears met their event in the cycle that set it", hits);
+    check(hits > 0, "out_clip: no clear met its event in the cycle that set it");
+  endtask
+
+  // A run ends with IRQ_STATUS read once no event can still reach it.
+  task automatic settle_out_clip();
+    logic [31:0] data;
+    for (int k = 0; k < 64 && !u_out_clip.settled($realtime); k++)
+      wait_p(1);
+    reg_read(ADDR_IRQ_STATUS, data);
+  endtask
+
+  // Two events three core cycles apart share one hold of the event toggle,
+  // so the second is carried by a later toggle, 16 clk_core cycles after the
+  // first. Both reports pass the same synchronizer, whose phase moves them by
+  // at most one pclk cycle, so they must set the bit at least 16 clk_core
+  // cycles less one pclk cycle apart. The first report is cleared in the
+  // cycle after irq shows it, before the second can arrive.
+  task automatic hold_check(input logic [51:0] word, input logic [51:0] held);
+    logic [31:0] rdata;
+    bit          error;
+    int          cycles;
+    outcome_t    outcome;
+    realtime     first_set;
+    realtime     apart;
+    realtime     least;
+    realtime     shortest;
+    least = 16.0 * period_a - PERIOD_PCLK;
+    shortest = 1.0e9;
+    for (int trial = 0; trial < 8; trial++) begin
+      wait_p(QUIET_PCLK);
+      wait_a($urandom_range(0, 7));
+      u_converter.stimulus[0] = word;
+      u_converter.stimulus[1] = held;
+      u_converter.stimulus[2] = held;
+      u_converter.stimulus[3] = word;
+      u_converter.stream_start(0, 4, 0, 1, 0);
+      wait (u_converter.mode != STREAM && u_converter.mode != ARMED);
+      u_converter.hold(held);
+      wait (irq === 1'b1);
+      first_set = $realtime - PERIOD_PCLK;
+      #(u_apb.drive_delay);
+      u_apb.transfer(1'b1, ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP, 1'b1, rdata, error, cycles, outcome);
+      wait_p(8);
+      reg_read(ADDR_IRQ_STATUS, rdata);
+      apart = u_out_clip.last_set > first_set ? u_out_clip.last_set - first_set : 2.0 * PERIOD_PCLK;
+      if (!rdata[IRQ_OUT_CLIP])
+        miss($sformatf("out_clip hold %0d: the second event was lost", trial));
+      else
+        check(apart >= least - 0.5, $sformatf("out_clip hold %0d: reports %0.1f ns apart, less than %0.1f ns", trial,
+                                             apart, least));
+      if (apart < shortest)
+        shortest = apart;
+      reg_write(ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP);
+    end
+    $display("out_clip: two events in one hold reported %0.1f ns apart at least, %0.1f ns required", shortest, least);
+  endtask
+
+  task automatic run_out_clip();
+    logic [51:0] held;
+    logic [51:0] clip;
+    logic [31:0] data;
+    int unsigned events_before;
+    power_on();
+    u_converter.hold(QUIET_WORD);
+    wait_p(QUIET_PCLK);
+    reg_expect(ADDR_ID, {ID_MAGIC, ID_VERSION, 8'h00}, 32'hFFFF_FF00, "out_clip: ID");
+    reg_write(ADDR_IRQ_STATUS, 32'hF);
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "out_clip: cleared at the start");
+    reg_write(ADDR_IRQ_ENABLE, 32'(1) << IRQ_OUT_CLIP);
+
+    // FULL SCALE AND JUST INSIDE
+    clip = sample_word(12'h0, RX_LEAST, 12'h0, 1'b1);
+    clip_case(clip, QUIET_WORD, 1'b1, "I at -8192");
+    clip_case(sample_word(12'h0, 12'h0, RX_LEAST, 1'b1), QUIET_WORD, 1'b1, "Q at -8192");
+    clip_case(sample_word(12'h0, RX_LEAST, RX_LEAST, 1'b1), QUIET_WORD, 1'b1, "I and Q at -8192");
+    clip_case(sample_word(12'h0, RX_LEAST + 12'h1, 12'h7FF, 1'b1), QUIET_WORD, 1'b0, "-8188 and +8188");
+    clip_case(sample_word(12'h0, RX_LEAST, RX_LEAST, 1'b0), QUIET_WORD, 1'b0, "-2048 with valid low");
+
+    // POSITIVE FULL SCALE
+    // A centre tap of -1 on a held reference gives an estimate of about
+    // -8188, which takes the smallest received sample inside the range and
+    // the largest ones past +8191.
+    reg_write(ADDR_W1_I, 32'hFFFF_0000);
+    reg_write(ADDR_CORE_CTRL, 32'h0010_0971);
+    held = sample_word(REF_MOST, 12'h0, 12'h0, 1'b1);
+    u_converter.hold(held);
+    wait_a(64);
+    $display("out_clip: held output (%0d, %0d) against the estimate", $signed(cv_out_i), $signed(cv_out_q));
+    clip_case(sample_word(REF_MOST, 12'h1, 12'h0, 1'b1), held, 1'b1, "I past +8191");
+    clip_case(sample_word(REF_MOST, RX_LEAST, 12'h0, 1'b1), held, 1'b0, "-2048 against the estimate");
+
+    // IRQ WITH AND WITHOUT IRQ_ENABLE[3]
+    reg_write(ADDR_IRQ_ENABLE, 32'h7);
+    wait_p(QUIET_PCLK);
+    one_sample(sample_word(REF_MOST, 12'h1, 12'h0, 1'b1), held);
+    wait_p(8);
+    check(irq === 1'b0, "out_clip: irq high with OUT_CLIP disabled");
+    reg_expect(ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP, 32'hF, "out_clip: set while disabled");
+    reg_write(ADDR_IRQ_ENABLE, 32'(1) << IRQ_OUT_CLIP);
+    wait_p(1);
+    check(irq === 1'b1, "out_clip: irq low after OUT_CLIP was enabled");
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    wait_p(1);
+    check(irq === 1'b0, "out_clip: irq high after OUT_CLIP was disabled");
+    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "out_clip: IRQ_ENABLE cleared");
+    reg_write(ADDR_IRQ_ENABLE, 32'hF);
+    reg_expect(ADDR_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "out_clip: IRQ_ENABLE holds four bits");
+    reg_write(ADDR_IRQ_STATUS, 32'h7);
+    wait_p(1);
+    check(irq === 1'b1, "out_clip: irq low after a clear of the other bits");
+    reg_expect(ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP, 32'hF, "out_clip: a clear of the other bits");
+    reg_write(ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP);
+    wait_p(1);
+    check(irq === 1'b0, "out_clip: irq high after the clear");
+    reg_write(ADDR_IRQ_ENABLE, 32'(1) << IRQ_OUT_CLIP);
+
+    // EVENT AND CLEAR IN ONE CYCLE
+    clear_sweep(sample_word(REF_MOST, 12'h1, 12'h0, 1'b1), held);
+
+    // SECOND EVENT IN THE HOLD
+    hold_check(sample_word(REF_MOST, 12'h1, 12'h0, 1'b1), held);
+
+    // PRESETN KEEPS THE BIT AND ITS ENABLE
+    wait_p(QUIET_PCLK);
+    one_sample(sample_word(REF_MOST, 12'h1, 12'h0, 1'b1), held);
+    wait_p(8);
+    pulse_reset(1'b0, 1'b1);
+    wait_p(4);
+    check(irq === 1'b1, "out_clip presetn: irq low");
+    reg_expect(ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP, 32'hF, "out_clip presetn: IRQ_STATUS");
+    reg_expect(ADDR_IRQ_ENABLE, 32'(1) << IRQ_OUT_CLIP, 32'hF, "out_clip presetn: IRQ_ENABLE");
+
+    // RST_N CLEARS BOTH AND LOSES AN EVENT ON ITS WAY
+    // Rounds follow one event or two, so that the reset meets the event
+    // toggle at either level, and the reset comes 0 to 3 pclk cycles after
+    // the last event was raised.
+    for (int round = 0; round < 4; round++) begin
+      u_converter.hold(QUIET_WORD);
+      for (int k = 0; k <= round % 2; k++) begin
+        wait_p(QUIET_PCLK);
+        one_sample(clip, QUIET_WORD);
+      end
+      wait_p(QUIET_PCLK);
+      events_before = u_out_clip.events;
+      one_sample(clip, QUIET_WORD);
+      wait (u_out_clip.events != events_before);
+      #(real'(round) * PERIOD_PCLK);
+      pulse_reset(1'b1, 1'b0);
+      check(irq === 1'b0, $sformatf("out_clip rst_n round %0d: irq high in reset", round));
+      wait_core_ready("out_clip rst_n");
+      wait_p(8);
+      reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, $sformatf("out_clip rst_n round %0d: IRQ_STATUS", round));
+      reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hF, $sformatf("out_clip rst_n round %0d: IRQ_ENABLE", round));
+      check(irq === 1'b0, $sformatf("out_clip rst_n round %0d: irq high after the reset", round));
+      reg_write(ADDR_IRQ_ENABLE, 32'(1) << IRQ_OUT_CLIP);
+      clip_case(clip, QUIET_WORD, 1'b1, $sformatf("after rst_n round %0d", round));
+    end
+
+    // MODE SWITCH
+    // The estimate keeps -2048 inside the range until CLK_SEL changes and
+    // forces it to zero.
+    reg_write(ADDR_W1_I, 32'hFFFF_0000);
+    reg_write(ADDR_CORE_CTRL, 32'h0010_0971);
+    u_converter.source = FROM_BOTH;
+    held = sample_word(REF_MOST, RX_LEAST, 12'h0, 1'b1);
+    u_converter.hold(held);
+    wait_p(QUIET_PCLK);
+    reg_write(ADDR_IRQ_STATUS, 32'hF);
+    wait_p(8);
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "out_clip switch: -2048 against the estimate");
+    reg_write(ADDR_CTRL, 32'(1) << CTRL_CLK_SEL);
+    #(40.0 * PERIOD_CLK_B);
+    reg_expect(ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP, 32'hF, "out_clip switch to clk_b: -2048 with no estimate");
+    check(irq === 1'b1, "out_clip switch to clk_b: irq low");
+
+    // single samples on clk_b
+    u_converter.source = FROM_B;
+    held = sample_word(REF_MOST, 12'h0, 12'h0, 1'b1);
+    u_converter.hold(held);
+    wait_p(QUIET_PCLK);
+    reg_write(ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP);
+    clip_case(sample_word(REF_MOST, RX_LEAST, 12'h0, 1'b1), held, 1'b1, "on clk_b");
+    clip_case(sample_word(REF_MOST, RX_LEAST + 12'h1, 12'h0, 1'b1), held, 1'b0, "-8188 on clk_b");
+
+    // back to clk_a under full-scale traffic
+    u_converter.source = FROM_BOTH;
+    u_converter.hold(sample_word(REF_MOST, RX_LEAST, 12'h0, 1'b1));
+    reg_write(ADDR_CTRL, 32'h0);
+    #(40.0 * PERIOD_CLK_B);
+    reg_write(ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP);
+    wait_p(QUIET_PCLK);
+    reg_expect(ADDR_IRQ_STATUS, 32'(1) << IRQ_OUT_CLIP, 32'hF, "out_clip switch to clk_a: -2048 with no estimate");
+    reg_read(ADDR_STATUS, data);
+    check(data[2:0] == 3'b001, $sformatf("out_clip switch to clk_a: STATUS reads 0x%08h", data));
+    u_converter.source = FROM_A;
+    u_converter.hold(QUIET_WORD);
+  endtask
+
   initial begin
     scan_mode = 1'b0;
     scan_en = 1'b0;
@@ -1271,15 +1617,25 @@
         run_latency();
       "resets":
         run_resets();
+      "out_clip":
+        run_out_clip();
       "live", "ident", "track", "lag_edges", "workload": begin
         power_on();
+        // irq shows OUT_CLIP alone until a program enables its own bits
+        reg_write(ADDR_IRQ_ENABLE, 32'(1) << IRQ_OUT_CLIP);
         run_program(test_name);
       end
       default:
         miss($sformatf("no run is named %s", test_name));
     endcase
+    settle_out_clip();
 
-    misses = misses + u_apb.protocol_misses + u_monitor.unknown;
+    $display("out_clip: %0d events, %0d of %0d IRQ_STATUS reads and %0d irq cycles judged", u_out_clip.events,
+             u_out_clip.reads_judged, u_out_clip.reads, u_out_clip.irq_judged);
+    if (u_out_clip.timed_measured > 0)
+      $display("out_clip: %0d set edges timed on irq, %0.2f to %0.2f pclk cycles after the event",
+               u_out_clip.timed_measured, u_out_clip.delay_least, u_out_clip.delay_most);
+    misses = misses + u_apb.protocol_misses + u_monitor.unknown + u_out_clip.misses;
     if (misses == 0) begin
       $display("BENCH PASS");
     end
