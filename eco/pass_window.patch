--- a/tests/unit/top/pass_window.sh
+++ b/tests/unit/top/pass_window.sh
@@ -1,10 +1,11 @@
 #!/bin/bash
 # Pass-start window bench
-# Usage: tests/unit/top/pass_window.sh, from the repository root.
+# Usage: tests/unit/top/pass_window.sh [RTL folder, default rtl], from the repository root.
 
 set -uo pipefail
 
 FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
+rtl=${1:-rtl}
 work=${PASS_WINDOW_WORK:-build/top/pass_window}
 cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
 mkdir -p "$work"
@@ -13,111 +14,115 @@
 first_offset=-8
 last_offset=20
 
-# Locked range given by the rule in Cianjur-RXBF interface, Commands near the start of a pass
-window_first=-4
-window_last=15
+# Outcomes given in Cianjur-RXBF interface, Commands near the start of a pass
+dropped_last=-5
+runs_first=16
 
 # Offsets at which the command would overlap the four snapshot beats
 overlap_first=0
 overlap_last=6
 
-run_limit=240
+# Sweep segments, three at a time
+segments=(stop:-8:-1 stop:7:15 stop:16:20 covariance:-8:-1 covariance:7:15 covariance:16:20)
+parallel=3
+run_limit=300
 
 fail() {
     echo "pass_window: FAIL, $*"
     exit 1
 }
 
+[ -f "$rtl/top_pass_control.v" ] || fail "no RTL in $rtl"
+
 # Build once for both commands
-echo "pass_window: building"
-iverilog -g2005 -o "$work/pass_window.vvp" -I rtl -s pass_window_tb tests/unit/top/pass_window_tb.v \
-    rtl/rxbf.v rtl/top_*.v rtl/sram_*.v rtl/rxbf_tile.v rtl/tile_*.v rtl/clock_gate.v rtl/reset_synchroniser.v \
-    rtl/rls_engine.v rtl/rls_accumulator.v rtl/rls_divider.v rtl/rls_multiplier.v rtl/rls_schedule.v \
-    rtl/rls_carry_save.v sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_256x32.v \
+echo "pass_window: building from $rtl"
+iverilog -g2005 -o "$work/pass_window.vvp" -I "$rtl" -s pass_window_tb tests/unit/top/pass_window_tb.v \
+    "$rtl"/rxbf.v "$rtl"/top_*.v "$rtl"/sram_*.v "$rtl"/rxbf_tile.v "$rtl"/tile_*.v "$rtl"/clock_gate.v \
+    "$rtl"/reset_synchroniser.v "$rtl"/rls_engine.v "$rtl"/rls_accumulator.v "$rtl"/rls_divider.v \
+    "$rtl"/rls_multiplier.v "$rtl"/rls_schedule.v "$rtl"/rls_carry_save.v \
+    sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_256x32.v \
     "$cell_model" 2> "$work/build.log" || { cat "$work/build.log"; fail "build failed"; }
 
-# Sweep both commands side by side
-commands=(stop covariance)
-declare -A titles=([stop]="stop calibration" [covariance]="reset covariance")
+# Sweep the segments
 declare -A pids
+declare -A statuses
 started=$SECONDS
-for command in "${commands[@]}"; do
-    rm -f "$work/$command.log"
+for segment in "${segments[@]}"; do
+    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
+        wait -n
+    done
+    IFS=: read -r command first last <<< "$segment"
+    log="$work/$command.$first.log"
+    rm -f "$log"
     timeout "$run_limit" vvp -n "$work/pass_window.vvp" +command="$command" \
-        +first_offset="$first_offset" +last_offset="$last_offset" > "$work/$command.log" 2>&1 &
-    pids[$command]=$!
+        +first_offset="$first" +last_offset="$last" > "$log" 2>&1 &
+    pids[$segment]=$!
+    echo "pass_window: started $command offsets $first to $last after $((SECONDS - started)) s"
 done
-echo "pass_window: sweeping offsets $first_offset to $last_offset for ${commands[*]}"
-
-# Report progress until both sweeps end
-total=$(( ${#commands[@]} * (last_offset - first_offset + 1) ))
-next_report=$((SECONDS + 15))
-while kill -0 "${pids[@]}" 2> /dev/null; do
-    sleep 1
-    if [ "$SECONDS" -ge "$next_report" ]; then
-        done_cases=$(cat "$work"/stop.log "$work"/covariance.log 2> /dev/null \
-            | grep -cE "^pass_window: [a-z]+ offset -?[0-9]+ (served|locked|not placeable)")
-        echo "pass_window: $done_cases of $total cases after $((SECONDS - started)) s"
-        next_report=$((SECONDS + 15))
-    fi
+for segment in "${segments[@]}"; do
+    wait "${pids[$segment]}"
+    statuses[$segment]=$?
 done
+echo "pass_window: sweeps ended after $((SECONDS - started)) s"
 
 problems=()
-for command in "${commands[@]}"; do
-    wait "${pids[$command]}"
-    status=$?
+for segment in "${segments[@]}"; do
+    IFS=: read -r command first last <<< "$segment"
+    log="$work/$command.$first.log"
+    status=${statuses[$segment]}
     if [ "$status" -eq 124 ]; then
-        problems+=("$command sweep timed out after $run_limit s")
+        problems+=("$command sweep from $first timed out after $run_limit s")
     elif [ "$status" -ne 0 ]; then
-        problems+=("$command sweep exited with status $status")
+        problems+=("$command sweep from $first exited with status $status")
     fi
-    if grep -q "ERROR" "$work/$command.log"; then
-        grep "ERROR" "$work/$command.log"
-        problems+=("$command sweep reported errors")
+    if grep -q "ERROR" "$log"; then
+        grep "ERROR" "$log"
+        problems+=("$command sweep from $first reported errors")
     fi
-    if ! grep -qE "^pass_window: $command done, [0-9]+ cases, 0 errors" "$work/$command.log"; then
-        problems+=("$command sweep did not finish")
+    if ! grep -qE "^pass_window: $command done, [0-9]+ cases, 0 errors" "$log"; then
+        problems+=("$command sweep from $first did not finish")
     fi
 done
-echo "pass_window: sweeps ended after $((SECONDS - started)) s"
 
-# Judge every case against the stated window
-printf "%-17s %6s  %-14s %s\n" command offset outcome note
+# Judge every case against the stated outcome
+# Edges are counted from the snapshot's first beat.
+commands=(stop covariance)
+declare -A titles=([stop]="stop calibration" [covariance]="reset covariance")
+printf "%-17s %6s  %-14s %9s %9s %5s  %s\n" command offset outcome readback "next pass" slot note
 mismatches=0
 for command in "${commands[@]}"; do
-    locked=()
     for offset in $(seq "$first_offset" "$last_offset"); do
-        line=$(grep -E "^pass_window: $command offset $offset (served|locked|not placeable)" "$work/$command.log" | head -1)
-        case "$line" in
-            *" served"*) outcome=served ;;
-            *" locked"*) outcome=locked ;;
-            *"not placeable") outcome="not placeable" ;;
-            *) outcome=missing ;;
-        esac
         if [ "$offset" -ge "$overlap_first" ] && [ "$offset" -le "$overlap_last" ]; then
-            expected="not placeable"
-        elif [ "$offset" -ge "$window_first" ] && [ "$offset" -le "$window_last" ]; then
-            expected=locked
+            printf "%-17s %6d  %s\n" "${titles[$command]}" "$offset" "not placeable"
+            continue
+        fi
+        if [ "$offset" -le "$dropped_last" ]; then
+            expected=dropped
+        elif [ "$offset" -ge "$runs_first" ]; then
+            expected=runs
         else
-            expected=served
+            expected=abandoned
         fi
+        line=$(cat "$work/$command".*.log 2> /dev/null \
+            | grep -E "^pass_window: $command offset $offset (runs|abandoned|dropped|unknown|locked)" | head -1)
+        outcome=$(sed -n "s/^pass_window: $command offset $offset \([a-z]*\).*/\1/p" <<< "$line")
+        readback=$(sed -n 's/.* served at \(-\?[0-9]*\),.*/\1/p' <<< "$line")
+        next=$(sed -n 's/.* next pass on snapshot [0-9-]* at \(-\?[0-9]*\) in slot \(-\?[0-9]*\),.*/\1 \2/p' <<< "$line")
         note=""
+        if [ -z "$outcome" ]; then
+            outcome=missing
+        fi
         if [ "$outcome" != "$expected" ]; then
-            note="UNEXPECTED, the window needs $expected"
+            note="UNEXPECTED, the interface gives $expected"
             mismatches=$((mismatches + 1))
-        elif [ "$outcome" = locked ]; then
-            note="known miss R32: locked at offset $offset"
-        elif [ "$outcome" = served ]; then
-            note=$(sed -n 's/.* served \(after [0-9]* cycles, passes [0-9]*\).*/\1/p' <<< "$line")
         fi
-        [ "$outcome" = locked ] && locked+=("$offset")
-        printf "%-17s %6d  %-14s %s\n" "${titles[$command]}" "$offset" "$outcome" "$note" | sed 's/ *$//'
+        printf "%-17s %6d  %-14s %9s %9s %5s  %s\n" "${titles[$command]}" "$offset" "$outcome" \
+            "${readback:--}" "${next% *}" "${next#* }" "$note" | sed 's/ *$//'
     done
-    echo "pass_window: ${titles[$command]} locked at offsets ${locked[*]:-none}"
 done
 
 if [ "$mismatches" -ne 0 ]; then
-    problems+=("$mismatches cases disagree with the window $window_first to $window_last")
+    problems+=("$mismatches cases without the stated outcome")
 fi
 if [ "${#problems[@]}" -ne 0 ]; then
     for problem in "${problems[@]}"; do
@@ -126,4 +131,4 @@
     echo "pass_window: FAIL"
     exit 1
 fi
-echo "pass_window: PASS, both commands lock at exactly the placeable offsets $window_first to $window_last"
+echo "pass_window: PASS, every case serves the readback and starts the next pass"
--- a/tests/unit/top/pass_window_tb.v
+++ b/tests/unit/top/pass_window_tb.v
@@ -8,6 +8,8 @@
     localparam [63:0] STOP_CALIBRATION  = 64'h0000_0000_0000_0004;
     localparam [63:0] RESET_COVARIANCE  = 64'h0000_0000_0000_0006;
     localparam [63:0] READ_STATUS       = 64'h0000_0000_0000_0003;
+    localparam [63:0] READ_SLOT0        = 64'h0000_0000_0000_0001;
+    localparam [63:0] READ_SLOT1        = 64'h0000_0000_0000_0101;
 
     localparam [1:0] KIND_SNAPSHOT = 2'd0;
     localparam [1:0] KIND_COMMAND  = 2'd2;
@@ -16,7 +18,7 @@
     localparam integer RESET_CYCLES  = 10;
     localparam integer READY_CYCLES  = 300;
     localparam integer SNAPSHOT_LEAD = 30;
-    localparam integer REQUEST_GAP   = 12;
+    localparam integer TRAIN         = 8;
 
     // A request waits at most for a pass (2,748 cycles from its snapshot) and a
     // covariance reset behind it (240 cycles), so a response still missing
@@ -58,25 +60,49 @@
         edge_count <= edge_count + 1;
     end
 
-    // Collect readback words
+    // Collect readback words and count marked beams
+    integer    marks_seen = 0;
     integer    words_seen = 0;
-    integer    response_edge = 0;
+    integer    first_word_edge = 0;
+    integer    last_word_edge = 0;
     reg        response_done = 1'b0;
-    reg [63:0] status_words [0:3];
+    reg [63:0] response [0:15];
 
     always @(posedge clk) begin
+        if (m_axis_tvalid && m_axis_tuser == 2'd2) begin
+            marks_seen = marks_seen + 1;
+        end
         if (m_axis_tvalid && m_axis_tuser[0]) begin
-            if (words_seen < 4) begin
-                status_words[words_seen] = m_axis_tdata;
+            if (words_seen == 0) begin
+                first_word_edge = edge_count + 1;
+            end
+            if (words_seen < 16) begin
+                response[words_seen] = m_axis_tdata;
             end
             words_seen = words_seen + 1;
             if (m_axis_tuser[1]) begin
-                response_done = 1'b1;
-                response_edge = edge_count + 1;
+                response_done  = 1'b1;
+                last_word_edge = edge_count + 1;
             end
         end
     end
 
+    // Watch the pass flag
+    // These edges only explain a case in the log, the verdict comes from the ports.
+    integer pass_rise_edge = 0;
+    integer pass_fall_edge = 0;
+    reg     pass_seen = 1'b0;
+
+    always @(posedge clk) begin
+        if (dut.pass_active && !pass_seen && pass_rise_edge == 0) begin
+            pass_rise_edge = edge_count;
+        end
+        if (!dut.pass_active && pass_seen && pass_rise_edge != 0 && pass_fall_edge == 0) begin
+            pass_fall_edge = edge_count;
+        end
+        pass_seen = dut.pass_active;
+    end
+
     // Drive one cycle
     // Each task is entered just after an edge, and what it drives is sampled
     // at the next one, edge_count + 1.
@@ -118,17 +144,61 @@
         end
     endtask
 
+    // Send snapshot number `which` of this case
+    // Every lane of beat b carries {case, which, b}, so a slot readback names the
+    // snapshot and the case that wrote it.
+    integer case_id;
+
     task send_snapshot;
-        integer   index;
-        reg [7:0] sample;
+        input integer which;
+        integer index;
         begin
             for (index = 0; index < 4; index = index + 1) begin
-                sample = 8'h11 * (index + 1);
-                beat(1'b1, index == 3, KIND_SNAPSHOT, {16{sample}});
+                beat(1'b1, index == 3, KIND_SNAPSHOT, {8{case_id[7:0], which[3:0], index[3:0]}});
+            end
+        end
+    endtask
+
+    // Request a readback and wait for the whole response
+    integer request_edge;
+    reg     served;
+
+    task send_request;
+        input [63:0] word;
+        begin
+            words_seen    = 0;
+            response_done = 1'b0;
+            send_control(KIND_REQUEST, word);
+            request_edge = driven_edge;
+        end
+    endtask
+
+    task wait_response;
+        begin
+            while (!response_done && edge_count < request_edge + SERVE_LIMIT) begin
+                beat(1'b0, 1'b0, KIND_SNAPSHOT, 128'd0);
             end
+            served = response_done;
         end
     endtask
 
+    // Name the snapshot held in a slot response
+    // The result is the snapshot number, or -1 for data of another case or none.
+    function integer slot_snapshot;
+        input integer words;
+        integer index;
+        reg [15:0] lane;
+        begin
+            slot_snapshot = (words == 8) ? response[0][7:4] : -1;
+            for (index = 0; index < 8; index = index + 1) begin
+                lane = {case_id[7:0], response[0][7:4], 2'b00, index[2:1]};
+                if (response[index] !== {4{lane}}) begin
+                    slot_snapshot = -1;
+                end
+            end
+        end
+    endfunction
+
     // Reset and wait for the ready time
     integer release_edge;
 
@@ -148,7 +218,8 @@
     // Run one case
     // The offset is the edge of the command's last beat minus the edge of the
     // snapshot's first beat. The two packets cannot overlap on the stream, so
-    // offsets 0 to 6 cannot be placed.
+    // offsets 0 to 6 cannot be placed. Snapshot 0 is the pass snapshot, and
+    // snapshots 1 to 8 follow back to back once the first response is out.
     reg  [63:0]  command_word;
     reg  [255:0] command_name;
     integer      errors = 0;
@@ -156,65 +227,152 @@
     integer      start_last;
     integer      snapshot_first;
     integer      command_last;
-    integer      request_last;
+    integer      status_request;
+    integer      status_first_word;
+    integer      first_passes;
+    integer      first_running;
+    integer      train_first;
+    integer      slot0;
+    integer      slot1;
+    integer      next_snapshot;
+    integer      next_slot;
+    integer      final_passes;
+    integer      index;
+    integer      current_offset;
+    reg  [127:0] outcome;
+
+    task case_error;
+        input [511:0] text;
+        begin
+            $display("pass_window: ERROR %0s offset %0d %0s", command_name, current_offset, text);
+            errors = errors + 1;
+        end
+    endtask
 
     task run_case;
         input integer offset;
         begin
             cases = cases + 1;
+            current_offset = offset;
+            case_id = (command_word == STOP_CALIBRATION ? 0 : 64) + offset + 8;
             if (offset >= 0 && offset <= 6) begin
                 $display("pass_window: %0s offset %0d not placeable", command_name, offset);
             end else begin
                 reset_block;
-                words_seen    = 0;
-                response_done = 1'b0;
+                pass_rise_edge = 0;
+                pass_fall_edge = 0;
+                marks_seen     = 0;
 
                 // Start calibration that runs until stopped
                 send_control(KIND_COMMAND, START_CALIBRATION);
                 start_last = driven_edge;
 
-                // Place the snapshot and the command
+                // Place the snapshot, the command and the status request
+                // The request goes right after the snapshot, or after the command
+                // where the command takes those cycles.
                 if (offset < 0) begin
                     idle_until(start_last + SNAPSHOT_LEAD + offset - 3);
                     send_control(KIND_COMMAND, command_word);
                     command_last = driven_edge;
                     idle_until(start_last + SNAPSHOT_LEAD);
-                    send_snapshot;
+                    send_snapshot(0);
                     snapshot_first = driven_edge - 3;
+                    send_request(READ_STATUS);
+                end else if (offset <= 10) begin
+                    idle_until(start_last + SNAPSHOT_LEAD);
+                    send_snapshot(0);
+                    snapshot_first = driven_edge - 3;
+                    idle_until(snapshot_first + offset - 3);
+                    send_control(KIND_COMMAND, command_word);
+                    command_last = driven_edge;
+                    send_request(READ_STATUS);
                 end else begin
                     idle_until(start_last + SNAPSHOT_LEAD);
-                    send_snapshot;
+                    send_snapshot(0);
                     snapshot_first = driven_edge - 3;
+                    send_request(READ_STATUS);
                     idle_until(snapshot_first + offset - 3);
                     send_control(KIND_COMMAND, command_word);
                     command_last = driven_edge;
                 end
                 if (command_last - snapshot_first != offset) begin
-                    $display("pass_window: ERROR %0s offset %0d placed at %0d", command_name, offset,
-                             command_last - snapshot_first);
-                    errors = errors + 1;
+                    case_error("placed at another offset");
                 end
+                status_request = request_edge;
 
-                // Request the status and wait for the response
-                idle_until((offset < 0 ? snapshot_first + 3 : command_last) + REQUEST_GAP);
-                send_control(KIND_REQUEST, READ_STATUS);
-                request_last = driven_edge;
-                while (!response_done && edge_count < request_last + SERVE_LIMIT) begin
-                    beat(1'b0, 1'b0, KIND_SNAPSHOT, 128'd0);
-                end
-
-                if (response_done && words_seen != 4) begin
-                    $display("pass_window: ERROR %0s offset %0d gave %0d status words", command_name, offset,
-                             words_seen);
-                    errors = errors + 1;
-                end
-                if (response_done) begin
-                    $display("pass_window: %0s offset %0d served after %0d cycles, passes %0d, running %0d",
-                             command_name, offset, response_edge - request_last, status_words[0][31:0],
-                             status_words[2][16]);
+                // Wait for the first response
+                wait_response;
+                if (!served) begin
+                    $display("pass_window: %0s offset %0d locked, no response in %0d cycles, pass_active %0d, engine idle %0d, running %0d",
+                             command_name, offset, SERVE_LIMIT, dut.pass_active, dut.engine_idle,
+                             dut.calibration_running);
                 end else begin
-                    $display("pass_window: %0s offset %0d locked, pass_active %0d, engine idle %0d, running %0d",
-                             command_name, offset, dut.pass_active, dut.engine_idle, dut.calibration_running);
+                    status_first_word = first_word_edge;
+                    first_passes      = response[0][31:0];
+                    first_running     = response[2][16];
+                    if (words_seen != 4) begin
+                        case_error("gave a status response of another length");
+                    end
+
+                    // Restart a stopped calibration, then send the snapshot train
+                    if (!first_running) begin
+                        send_control(KIND_COMMAND, START_CALIBRATION);
+                    end
+                    train_first = driven_edge + 1;
+                    for (index = 1; index <= TRAIN; index = index + 1) begin
+                        send_snapshot(index);
+                    end
+
+                    // Read both slots once the next pass has ended, then the status
+                    send_request(READ_SLOT0);
+                    wait_response;
+                    slot0 = served ? slot_snapshot(words_seen) : -2;
+                    send_request(READ_SLOT1);
+                    wait_response;
+                    slot1 = served ? slot_snapshot(words_seen) : -2;
+                    send_request(READ_STATUS);
+                    wait_response;
+                    final_passes = served ? response[0][31:0] : -1;
+
+                    // Judge the case from the ports
+                    next_snapshot = -1;
+                    next_slot     = -1;
+                    if (first_passes == 1 && slot0 == 0) begin
+                        outcome   = "runs";
+                        next_slot = 1;
+                    end else if (first_passes == 0 && slot0 == 0) begin
+                        outcome   = "abandoned";
+                        next_slot = 1;
+                    end else if (first_passes == 0 && slot0 >= 1) begin
+                        outcome   = "dropped";
+                        next_slot = 0;
+                    end else begin
+                        outcome = "unknown";
+                        case_error("left slot 0 and the pass count unexplained");
+                    end
+                    if (next_slot == 0) begin
+                        next_snapshot = slot0;
+                    end else if (next_slot == 1) begin
+                        next_snapshot = slot1;
+                    end
+                    if (next_slot >= 0 && next_snapshot < 1) begin
+                        case_error("started no next pass from the snapshot train");
+                    end
+                    if (final_passes != first_passes + 1) begin
+                        case_error("did not count the next pass");
+                    end
+
+                    // Only a pass that ran commits, and its commit rides on the train
+                    if (marks_seen != (outcome == "runs" ? 1 : 0)) begin
+                        case_error("marked another number of beams");
+                    end
+                    $display("pass_window: %0s offset %0d %0s, request %0d served at %0d, running %0d, passes %0d then %0d, next pass on snapshot %0d at %0d in slot %0d, marks %0d, train from %0d, pass flag %0d to %0d",
+                             command_name, offset, outcome, status_request - snapshot_first,
+                             status_first_word - snapshot_first, first_running, first_passes, final_passes,
+                             next_snapshot, train_first + 4 * (next_snapshot - 1) - snapshot_first, next_slot,
+                             marks_seen, train_first - snapshot_first,
+                             pass_rise_edge == 0 ? 0 : pass_rise_edge - snapshot_first,
+                             pass_fall_edge == 0 ? 0 : pass_fall_edge - snapshot_first);
                 end
             end
             $fflush;
