diff -ru a/constraints/sentosa_ec_handshake.sdc b/constraints/sentosa_ec_handshake.sdc
--- a/constraints/sentosa_ec_handshake.sdc
+++ b/constraints/sentosa_ec_handshake.sdc
@@ -26,9 +26,12 @@
 set_max_delay 9.765625 -ignore_clock_latency -from $held_response -to [get_clocks $apb_clock]
 set_false_path -hold -from $held_response -to [get_clocks $apb_clock]
 
-# Commit, tracker limit and identification error events cross as toggles, each held for 16 core
-# cycles, into two-stage synchronizers.
-set event_stages [get_pins {u_event_commit/u_sync/stage1*/D u_event_track_limit/u_sync/stage1*/D u_event_ident_error/u_sync/stage1*/D}]
+# Commit, tracker limit, identification error and output clip events cross as toggles, each
+# held for 16 core cycles, into two-stage synchronizers. The output clip synchronizer is built
+# from spare cells in the layout, so its first stage is named both by its register in revision
+# 2's synthesis and by the spare that carries it; each netlist has one of the two.
+set event_stages [get_pins -quiet {u_event_commit/u_sync/stage1*/D u_event_track_limit/u_sync/stage1*/D
+  u_event_ident_error/u_sync/stage1*/D u_event_out_clip/u_sync/stage1*/D spare_r10_c00_sdfrbpq_1_1/D}]
 set_max_delay 9.765625 -ignore_clock_latency -to $event_stages
 set_false_path -hold -to $event_stages
 
