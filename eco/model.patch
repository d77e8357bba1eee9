--- a/model/top.py
+++ b/model/top.py
@@ -67,6 +67,7 @@
         self.end = start + PASS_CYCLES_MIN
         self.state = None
         self.outcomes = None
+        self.abandoned = False
 
 
 class Readback:
@@ -131,7 +132,6 @@
         self.engine_pass = None
         self.covariance_window = None
         self.covariance_queued = False
-        self.window_commands = []
         self.readback = None
         self.readback_free = edge
         self.output_cutoff = None
@@ -376,7 +376,6 @@
 
     def stop(self, edge):
         self.running = False
-        self.window_commands.append((edge, "stop calibration"))
 
     def clear_status(self, edge):
         self.counter_reads.append(edge)
@@ -384,7 +383,6 @@
             self.counters[name] = 0
 
     def covariance_reset(self, edge):
-        self.window_commands.append((edge, "covariance reset"))
         if self.engine_pass is not None:
             self.covariance_queued = True
             return
@@ -397,15 +395,15 @@
     # engine pass
 
     def pass_start(self, edge, current):
-        # Flag stop and covariance reset commands since the pass snapshot
-        # A command that reaches the engine at this edge runs after this event and is
-        # not flagged, because the engine also takes the pass before the command.
-        for arrival, name in self.window_commands:
-            if current.start <= arrival:
-                self.hazard(arrival, f"{name} between pass snapshot and pass start")
-        self.window_commands = []
-
+        # Refuse the pass after a stop or inside a covariance reset
+        # A command that reaches the engine at this edge is handled after this event,
+        # because the engine takes the pass first.
         window = self.covariance_window
+        resetting = window is not None and current.start <= window[0] <= edge
+        if not self.running or resetting:
+            self.pass_abandon(edge, current, resetting)
+            return
+
         if window is not None and window[0] - LATENCY <= edge < window[0] + COVARIANCE_RESET_MARGIN:
             self.hazard(edge, "pass start beside a covariance reset")
         if self.remaining is not None:
@@ -420,6 +418,25 @@
         self.engine_pass = current
         self.schedule(edge + PASS_ENGINE_CYCLES, (self.commit_request, current))
 
+    def pass_abandon(self, edge, current, resetting):
+        # The top drops the pass at the refused pass_start. The slot and the error
+        # buffer keep the snapshot, and the pass counter stays advanced.
+        current.abandoned = True
+        current.end = edge
+        self.commit_ready = edge
+
+        # Serve a waiting request from here, or after the covariance reset
+        readback = self.readback
+        if readback is None or readback.words is not None or readback.serve <= edge:
+            return
+        serve = max(readback.request + READBACK_START_DELAY, edge)
+        if resetting:
+            self.hazard(edge, "readback beside a covariance reset")
+            serve = max(serve, self.covariance_window[1])
+        readback.serve = serve
+        if serve == edge:
+            self.capture_readback(edge)
+
     def commit_request(self, edge, current):
         self.engine = current.state
         self.engine_pass = None
--- a/model/tests/test_timing.py
+++ b/model/tests/test_timing.py
@@ -158,12 +158,52 @@
     return stimulus.model, first, last
 
 
-@pytest.mark.parametrize("word, name", [(driver.STOP_CALIBRATION, "stop calibration"),
-                                        (driver.RESET_COVARIANCE, "covariance reset")], ids=["stop", "covariance"])
-@pytest.mark.parametrize("offset, flagged", [(-5, False), (-4, True), (-1, True), (7, True), (15, True), (16, False)])
-def test_command_near_pass_start_is_flagged(word, name, offset, flagged):
-    model, first, last = place_near_pass(word, offset)
-    window = [text for text in model.hazards if "between pass snapshot and pass start" in text]
-    expected = [f"edge {last + top.COMMAND_DELAY}: {name} between pass snapshot and pass start"]
-    assert window == (expected if flagged else [])
-    assert [current.start for current in model.passes] == ([first] if offset >= -4 else [])
+@pytest.mark.parametrize("word", [driver.STOP_CALIBRATION, driver.RESET_COVARIANCE], ids=["stop", "covariance"])
+@pytest.mark.parametrize("offset, outcome", [(-5, "dropped"), (-4, "abandoned"), (-1, "abandoned"), (7, "abandoned"),
+                                             (15, "abandoned"), (16, "runs")])
+def test_command_near_pass_start_decides_the_pass(word, offset, outcome):
+    model, first, _ = place_near_pass(word, offset)
+    if outcome == "dropped":
+        assert model.passes == []
+        assert model.pass_index == 0
+        assert model.slots.get(0) is None
+        return
+    current = model.passes[0]
+    assert current.start == first
+    assert current.abandoned == (outcome == "abandoned")
+    assert model.pass_index == 1
+    assert model.slots[0] == driver.tile.snapshot_beats(samples(1))
+    if outcome == "abandoned":
+        assert current.end == first + top.LATENCY
+        assert model.engine_pass is None
+    else:
+        assert current.end == first + top.PASS_CYCLES_MIN
+        assert model.engine_pass is current
+
+
+def test_abandoned_pass_serves_readback_and_next_pass():
+    stimulus = fresh()
+    start_passes(stimulus)
+    stimulus.idle(20)
+    first = stimulus.snapshot(samples(1))
+    stimulus.request(driver.READ_STATUS)
+    stimulus.idle(4)
+    last = stimulus.command(driver.STOP_CALIBRATION)
+    stimulus.idle(40)
+    model = stimulus.model
+    assert last - first == 15
+    assert [word[0] for word in model.words] == [first + 28 + index for index in range(4)]
+    assert model.words[0][2] & 0xFFFFFFFF == 0
+    assert model.words[2][2] >> 16 & 1 == 0
+
+    # restart calibration and run the next pass in the next slot
+    restart = stimulus.command(driver.start_calibration(0))
+    stimulus.idle(4)
+    second = stimulus.snapshot(samples(2))
+    assert second == restart + 5
+    stimulus.idle(top.PASS_CYCLES_MIN)
+    assert [(current.start, current.slot, current.abandoned) for current in model.passes] == [
+        (first, 0, True), (second, 1, False)]
+    assert model.counters["passes_completed"] == 1
+    assert model.slots[1] == driver.tile.snapshot_beats(samples(2))
+    assert not model.hazards
