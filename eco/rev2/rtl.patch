diff -ru a/rtl/ec_apb_regs.sv b/rtl/ec_apb_regs.sv
--- a/rtl/ec_apb_regs.sv
+++ b/rtl/ec_apb_regs.sv
@@ -9,7 +9,7 @@
   // ACCESS
   input  logic [5:0]  word,             // paddr[7:2]
   input  logic        pwrite,
-  input  logic [2:0]  pwdata,
+  input  logic [3:0]  pwdata,
   input  logic        reg_write,
   output logic [31:0] reg_rdata,
   output logic        reg_error,
@@ -25,6 +25,7 @@
   input  logic        event_commit,
   input  logic        event_track_limit,
   input  logic        event_ident_error,
+  input  logic        event_out_clip,
   output logic        irq
 );
 
@@ -34,19 +35,19 @@
   localparam logic [5:0] ADDR_IRQ_STATUS = 6'h03;
   localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h04;
 
-  localparam logic [31:0] ID_VALUE = {16'h5EC0, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5EC0, 8'h02, 8'(LANES)};
 
-  logic [2:0]                      irq_status;
-  logic [2:0]                      irq_enable;
-  logic [2:0]                      irq_events;
+  logic [3:0]                      irq_status;
+  logic [3:0]                      irq_enable;
+  logic [3:0]                      irq_events;
   logic [1:0]                      core_up;       // core out of reset one and two cycles ago
   logic [$clog2(HOLD_CYCLES)-1:0]  hold;
 
   // Events count only once the core has been out of reset for two cycles.
   // A toggle that the core reset clears can reach this domain one cycle
   // after CORE_RESET falls, and it must not raise an interrupt.
-  assign irq_events = {event_ident_error, event_track_limit, event_commit}
-                      & {3{!core_reset && core_up[0] && core_up[1]}};
+  assign irq_events = {event_out_clip, event_ident_error, event_track_limit, event_commit}
+                      & {4{!core_reset && core_up[0] && core_up[1]}};
 
   // READ AND DECODE
   always_comb begin
@@ -65,10 +66,10 @@
         reg_error = pwrite;
       end
       ADDR_IRQ_STATUS: begin
-        reg_rdata = {29'b0, irq_status};
+        reg_rdata = {28'b0, irq_status};
       end
       ADDR_IRQ_ENABLE: begin
-        reg_rdata = {29'b0, irq_enable};
+        reg_rdata = {28'b0, irq_enable};
       end
       default: begin
         reg_error = 1'b1;
@@ -106,12 +107,12 @@
     end else begin
       core_up <= {core_up[0], !core_reset};
       if (reg_write && word == ADDR_IRQ_STATUS) begin
-        irq_status <= (irq_status & ~pwdata[2:0]) | irq_events;
+        irq_status <= (irq_status & ~pwdata) | irq_events;
       end else begin
         irq_status <= irq_status | irq_events;
       end
       if (reg_write && word == ADDR_IRQ_ENABLE) begin
-        irq_enable <= pwdata[2:0];
+        irq_enable <= pwdata;
       end
       irq <= |(irq_status & irq_enable);
     end
diff -ru a/rtl/sentosa_ec.sv b/rtl/sentosa_ec.sv
--- a/rtl/sentosa_ec.sv
+++ b/rtl/sentosa_ec.sv
@@ -148,6 +148,7 @@
   logic        event_commit;
   logic        event_track_limit;
   logic        event_ident_error;
+  logic        event_out_clip;
 
   ec_apb u_apb (
     .clk           (clk_apb),
@@ -177,7 +178,7 @@
     .rst_n             (pclk_rst_n),
     .word              (paddr[7:2]),
     .pwrite            (pwrite),
-    .pwdata            (pwdata[2:0]),
+    .pwdata            (pwdata[3:0]),
     .reg_write         (reg_write),
     .reg_rdata         (reg_rdata),
     .reg_error         (reg_error),
@@ -189,6 +190,7 @@
     .event_commit      (event_commit),
     .event_track_limit (event_track_limit),
     .event_ident_error (event_ident_error),
+    .event_out_clip    (event_out_clip),
     .irq               (irq)
   );
 
@@ -279,6 +281,28 @@
     .dst_pulse (event_ident_error)
   );
 
+  // A valid output sample at full scale in I or Q, taken from the output register one cycle
+  // later, so that the comparison adds no load inside the subtractor's last stage.
+  logic out_clip;
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      out_clip <= 1'b0;
+    end else begin
+      out_clip <= cv_out_valid && (cv_out_i == 14'h1FFF || cv_out_i == 14'h2000
+                                   || cv_out_q == 14'h1FFF || cv_out_q == 14'h2000);
+    end
+  end
+
+  ec_sync_toggle u_event_out_clip (
+    .src_clk   (clk_core),
+    .src_rst_n (core_rst_n),
+    .src_pulse (out_clip),
+    .dst_clk   (clk_apb),
+    .dst_rst_n (pclk_rst_n),
+    .dst_pulse (event_out_clip)
+  );
+
   // CORE REGISTERS
   logic        mode_change;
   logic        ec_enable;
