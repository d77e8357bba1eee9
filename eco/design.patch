--- a/design.json
+++ b/design.json
@@ -1,41 +1,41 @@
 {
   "top": "rxbf",
   "files": [
-    "rtl/clock_gate.v",
-    "rtl/reset_synchroniser.v",
-    "rtl/rls_accumulator.v",
-    "rtl/rls_carry_save.v",
-    "rtl/rls_divider.v",
-    "rtl/rls_engine.v",
-    "rtl/rls_multiplier.v",
-    "rtl/rls_schedule.v",
-    "rtl/rxbf.v",
-    "rtl/rxbf_tile.v",
-    "rtl/sram_256x128.v",
-    "rtl/sram_256x32.v",
-    "rtl/sram_256x64.v",
-    "rtl/tile_band.v",
-    "rtl/tile_coefficients.v",
-    "rtl/tile_lane.v",
-    "rtl/tile_round.v",
-    "rtl/tile_steer.v",
-    "rtl/tile_weights.v",
-    "rtl/top_beam_adder.v",
-    "rtl/top_capture.v",
-    "rtl/top_control_decoder.v",
-    "rtl/top_ingress.v",
-    "rtl/top_lane_feeder.v",
-    "rtl/top_output.v",
-    "rtl/top_pass_control.v",
-    "rtl/top_readback.v",
-    "rtl/top_reset_distribution.v",
-    "rtl/top_snapshot_arbiter.v",
-    "rtl/top_status.v",
-    "rtl/top_tone_reference.v",
-    "rtl/top_wide_counter.v"
+    "build/eco/src/rtl/clock_gate.v",
+    "build/eco/src/rtl/reset_synchroniser.v",
+    "build/eco/src/rtl/rls_accumulator.v",
+    "build/eco/src/rtl/rls_carry_save.v",
+    "build/eco/src/rtl/rls_divider.v",
+    "build/eco/src/rtl/rls_engine.v",
+    "build/eco/src/rtl/rls_multiplier.v",
+    "build/eco/src/rtl/rls_schedule.v",
+    "build/eco/src/rtl/rxbf.v",
+    "build/eco/src/rtl/rxbf_tile.v",
+    "build/eco/src/rtl/sram_256x128.v",
+    "build/eco/src/rtl/sram_256x32.v",
+    "build/eco/src/rtl/sram_256x64.v",
+    "build/eco/src/rtl/tile_band.v",
+    "build/eco/src/rtl/tile_coefficients.v",
+    "build/eco/src/rtl/tile_lane.v",
+    "build/eco/src/rtl/tile_round.v",
+    "build/eco/src/rtl/tile_steer.v",
+    "build/eco/src/rtl/tile_weights.v",
+    "build/eco/src/rtl/top_beam_adder.v",
+    "build/eco/src/rtl/top_capture.v",
+    "build/eco/src/rtl/top_control_decoder.v",
+    "build/eco/src/rtl/top_ingress.v",
+    "build/eco/src/rtl/top_lane_feeder.v",
+    "build/eco/src/rtl/top_output.v",
+    "build/eco/src/rtl/top_pass_control.v",
+    "build/eco/src/rtl/top_readback.v",
+    "build/eco/src/rtl/top_reset_distribution.v",
+    "build/eco/src/rtl/top_snapshot_arbiter.v",
+    "build/eco/src/rtl/top_status.v",
+    "build/eco/src/rtl/top_tone_reference.v",
+    "build/eco/src/rtl/top_wide_counter.v"
   ],
   "inc": [
-    "rtl"
+    "build/eco/src/rtl"
   ],
   "clocks": [
     {
@@ -52,11 +52,11 @@
   "bench": {
     "top": "rxbf_tb",
     "files": [
-      "tb/rxbf_tb.sv"
+      "build/eco/src/tb/rxbf_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -75,7 +75,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/top.py",
+  "model": "build/eco/src/model/top.py",
   "macros": [
     "fakeram_256x128",
     "fakeram_256x64",
