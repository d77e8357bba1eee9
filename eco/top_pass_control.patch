--- a/rtl/top_pass_control.v
+++ b/rtl/top_pass_control.v
@@ -35,6 +35,12 @@
 
     wire pass_begin = snapshot_complete & pass_candidate;
 
+    // Abandon a pass that the engine refuses
+    // The engine takes pass_start only while calibration runs and it is idle. A stop or a
+    // covariance reset that lands after the candidate was judged makes it refuse, and the
+    // pass then ends here, since no pass_done will follow.
+    wire pass_refused = pass_start & ~(calibration_running & engine_idle);
+
     always @(posedge clk) begin
         if (!reset_n) begin
             pass_candidate <= 1'b0;
@@ -62,7 +68,7 @@
             lone_commit  <= commit_arrival & ~pass_active;
             if (pass_begin) begin
                 pass_active <= 1'b1;
-            end else if (commit_arrival) begin
+            end else if (commit_arrival | pass_refused) begin
                 pass_active <= 1'b0;
             end
             if (commit_arrival && pass_active) begin
