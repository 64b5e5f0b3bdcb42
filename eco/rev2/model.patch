diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -37,6 +37,7 @@
 OP_LOOP_TAIL = 0x0C
 OP_IRQ = 0x0D
 OP_WAIT_STREAM = 0x0E
+OP_CLIP = 0x0F
 
 STREAM_FREE = 0
 STREAM_ALIGNED = 1
@@ -232,6 +233,14 @@
             raise RuntimeError(f"{self.name}: {len(outputs)} outputs for {valid} valid samples")
         return outputs
 
+    def clip_check(self, outputs, note):
+        """Counts the full-scale outputs of the segment just streamed, which
+        raise OUT_CLIP, and gives the first and the last of them."""
+        clips = [index for index, (out_i, out_q) in enumerate(outputs)
+                 if out_i in ec.FULL_SCALE or out_q in ec.FULL_SCALE]
+        first, last = (clips[0], clips[-1]) if clips else (0, 0)
+        self.op(OP_CLIP, ec.IRQ_STATUS, len(clips), first, last, note=f"full-scale outputs, {note}".rstrip(", "))
+
     def stream(self, words, aligned=False, watch=False, compare_last=None, note=""):
         """Streams the words and expects their outputs, or only the last
         compare_last of them. Returns the outputs and the window steps."""
@@ -245,6 +254,7 @@
         self.stimulus += words
         self.expected += [output_word(*o) for o in compared]
         self.op(OP_STREAM, 0, len(words), len(compared), mode, note=note)
+        self.clip_check(outputs, note)
         if watch:
             self.op(OP_WATCH_CHECK, 0, steps["up"], steps["down"], note="window steps")
         return outputs, steps
@@ -261,6 +271,7 @@
         self.stimulus += period_words
         self.expected += [output_word(*o) for o in compared]
         self.op(OP_LOOP_TAIL, 0, samples, len(period_words), mode, note=note)
+        self.clip_check(outputs, note)
         return outputs
 
     def loop_across_commit(self, period_words, samples, result, note=""):
@@ -309,6 +320,12 @@
         self.stimulus += period_words
         self.expected += [output_word(*o) for o in pre + post]
         self.op(OP_LOOP, 0, samples, period, STREAM_FREE, note=note)
+
+        # Outputs near the commit are not placed exactly, so a full-scale one
+        # there could not be expected at a given sample.
+        if any(out_i in ec.FULL_SCALE or out_q in ec.FULL_SCALE for out_i, out_q in outputs):
+            raise RuntimeError(f"{self.name}: a loop across a commit reaches full scale")
+        self.clip_check(outputs, note)
         return outputs
 
     def window_readback(self, memory, addresses, note=""):
diff -ru a/model/sentosa_ec.py b/model/sentosa_ec.py
--- a/model/sentosa_ec.py
+++ b/model/sentosa_ec.py
@@ -31,11 +31,15 @@
 WIN_DATA1 = 0x208
 
 ID_MAGIC = 0x5EC0
-ID_VERSION = 1
+ID_VERSION = 2
 
 IRQ_COMMIT = 1 << 0
 IRQ_TRACK_LIMIT = 1 << 1
 IRQ_IDENT_ERROR = 1 << 2
+IRQ_OUT_CLIP = 1 << 3
+IRQ_BITS = 0xF
+
+FULL_SCALE = (8191, -8192)
 
 CMD_START = 1 << 0
 CMD_ABORT = 1 << 1
@@ -51,6 +55,10 @@
             | (track_hyst & 255) << 16)
 
 
+def clipped(outputs):
+    return 1 if outputs.out_valid and (outputs.out_i in FULL_SCALE or outputs.out_q in FULL_SCALE) else 0
+
+
 def tap_address(index):
     return W0_I + 4 * index
 
@@ -148,6 +156,7 @@
         self.clk_sel = 0
         self.irq_status = 0
         self.irq_enable = 0
+        self.out_clip = 0
         self.sweeps = SWEEPS_RESET
         self.window_address = 0
         self.window_target = 0
@@ -184,9 +193,9 @@
                 self.abort()
                 self.ident.committed = 0
         elif address == IRQ_STATUS:
-            self.irq_status &= ~data & 7
+            self.irq_status &= ~data & IRQ_BITS
         elif address == IRQ_ENABLE:
-            self.irq_enable = data & 7
+            self.irq_enable = data & IRQ_BITS
         elif address == CORE_CTRL:
             self.set_core_ctrl(data)
         elif address == CMD:
@@ -275,6 +284,8 @@
     # ONE EDGE
 
     def step(self, ref_i, ref_q, ref_valid, rx_i, rx_q, rx_valid):
+        if self.out_clip:
+            self.irq_status |= IRQ_OUT_CLIP
         smp = self.live.smp()
         result = self.ident.step(smp, self.sweeps)
         if result is not None:
@@ -290,6 +301,9 @@
         if self.ident.error:
             self.ident.error = 0
             self.irq_status |= IRQ_IDENT_ERROR
+
+        # The core raises OUT_CLIP at the edge after the sample is at the pins.
+        self.out_clip = clipped(outputs)
         return outputs
 
     def idle(self, cycles):
