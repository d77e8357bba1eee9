// Request meeting bench

`timescale 1ns/1ps

module request_meet_tb;

    localparam [7:0] OP_SET_TONE         = 8'h01;
    localparam [7:0] OP_SET_PARAMETER    = 8'h02;
    localparam [7:0] OP_START            = 8'h03;
    localparam [7:0] OP_CLEAR_STATUS     = 8'h05;
    localparam [7:0] OP_RESET_COVARIANCE = 8'h06;
    localparam [7:0] OP_UNKNOWN          = 8'h07;

    localparam [7:0] TARGET_ERRORS = 8'h02;
    localparam [7:0] TARGET_STATUS = 8'h03;

    localparam [7:0] PARAMETER_QUIET_THRESHOLD = 8'd3;
    localparam integer DEFAULT_QUIET_THRESHOLD = 256;

    localparam [1:0] KIND_SNAPSHOT = 2'd0;
    localparam [1:0] KIND_COMMAND  = 2'd2;
    localparam [1:0] KIND_REQUEST  = 2'd3;

    localparam integer RESET_CYCLES  = 10;
    localparam integer READY_CYCLES  = 300;
    localparam integer PACKET_GAP    = 10;
    localparam integer REQUEST_GAP   = 20;
    localparam integer MID_PASS      = 100;
    localparam integer ROWS          = 32;

    // Last offset of a set parameter command that the starting pass still uses
    localparam integer WINDOW_LAST = 15;

    // Covariance reset length, and the slack allowed on the extra readback
    // delay it causes. After a plain pass a readback waits for the commit, 4
    // cycles after the engine's last write, while the reset starts right after
    // that write, so the extra delay may fall short of 240 by up to 4 cycles.
    localparam integer COVARIANCE_CYCLES = 240;
    localparam integer COVARIANCE_SLACK  = 4;

    // A response to a request on an idle block starts within this many cycles
    localparam integer PROMPT_LIMIT = 40;

    // A pass takes 2,748 cycles and a covariance reset 240, so a response
    // still missing after 4,000 cycles marks a lock-up.
    localparam integer SERVE_LIMIT = 4000;
    localparam integer CASE_LIMIT  = 16000;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [127:0] s_axis_tdata = 128'd0;
    reg          s_axis_tvalid = 1'b0;
    reg          s_axis_tlast = 1'b0;
    reg  [1:0]   s_axis_tuser = 2'd0;
    wire [63:0]  m_axis_tdata;
    wire         m_axis_tvalid;
    wire [1:0]   m_axis_tuser;
    wire [15:0]  scan_out;

    always #0.5 clk = ~clk;

    rxbf dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tuser  (m_axis_tuser),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // Count rising edges, the first one is edge 1
    integer edge_count = 0;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    // Collect readback words
    integer    response_words = 0;
    integer    response_first = 0;
    reg        response_done = 1'b0;
    reg [63:0] response [0:15];

    always @(posedge clk) begin
        if (m_axis_tvalid && m_axis_tuser[0]) begin
            if (response_words == 0) begin
                response_first = edge_count + 1;
            end
            if (response_words < 16) begin
                response[response_words] = m_axis_tdata;
            end
            response_words = response_words + 1;
            if (m_axis_tuser[1]) begin
                response_done = 1'b1;
            end
        end
    end

    // Watch the counter strobes in top_status
    // These probes only place the clear_event case, where a clear and an
    // event must reach the counters on one edge. Every outcome is judged from
    // the status words.
    integer clear_edge = -1;
    integer malformed_edge = -1;
    integer pass_count_edge = -1;

    always @(posedge clk) begin
        if (dut.status.clear_status) begin
            clear_edge = edge_count + 1;
        end
        if (dut.status.malformed_packet_seen) begin
            malformed_edge = edge_count + 1;
        end
        if (dut.status.pass_done_seen) begin
            pass_count_edge = edge_count + 1;
        end
    end

    // Build command and request words
    function [63:0] start_word;
        input [15:0] passes;
        begin
            start_word = {32'd0, passes, 8'd0, OP_START};
        end
    endfunction

    function [63:0] parameter_word;
        input [7:0]  index;
        input [31:0] value;
        begin
            parameter_word = {16'd0, value, index, OP_SET_PARAMETER};
        end
    endfunction

    function [63:0] tone_word;
        input [15:0] amplitude_i;
        input [15:0] amplitude_q;
        begin
            tone_word = {16'd0, amplitude_q, amplitude_i, 8'd0, OP_SET_TONE};
        end
    endfunction

    function [63:0] simple_word;
        input [7:0] opcode;
        begin
            simple_word = {56'd0, opcode};
        end
    endfunction

    // Reference phase of a snapshot, from the Tone reference rule
    function integer tone_phase;
        input integer snapshot_edge;
        input integer tone_edge;
        begin
            tone_phase = ((snapshot_edge - tone_edge - 1) / 4) % 4;
        end
    endfunction

    // Error word of two elements for a zero snapshot, where y is 0 and the
    // error equals the reference A times j to the phase
    function [63:0] error_word;
        input integer amplitude_i;
        input integer amplitude_q;
        input integer phase;
        reg [10:0] error_i;
        reg [10:0] error_q;
        begin
            case (phase)
                0: begin
                    error_i = amplitude_i;
                    error_q = amplitude_q;
                end
                1: begin
                    error_i = -amplitude_q;
                    error_q = amplitude_i;
                end
                2: begin
                    error_i = -amplitude_i;
                    error_q = -amplitude_q;
                end
                default: begin
                    error_i = amplitude_q;
                    error_q = -amplitude_i;
                end
            endcase
            error_word = {10'd0, error_q, error_i, 10'd0, error_q, error_i};
        end
    endfunction

    // Drive one cycle
    // Each task is entered just after an edge, and what it drives is sampled
    // at the next one, edge_count + 1.
    integer driven_edge;

    task beat;
        input         valid;
        input         last;
        input [1:0]   kind;
        input [127:0] data;
        begin
            s_axis_tvalid = valid;
            s_axis_tlast  = last;
            s_axis_tuser  = kind;
            s_axis_tdata  = data;
            driven_edge   = edge_count + 1;
            @(posedge clk);
            #0.1;
        end
    endtask

    task idle_until;
        input integer target;
        begin
            while (edge_count + 1 < target) begin
                beat(1'b0, 1'b0, KIND_SNAPSHOT, 128'd0);
            end
        end
    endtask

    task idle;
        input integer cycles;
        begin
            idle_until(edge_count + 1 + cycles);
        end
    endtask

    task send_control;
        input [1:0]  kind;
        input [63:0] word;
        integer index;
        begin
            for (index = 0; index < 4; index = index + 1) begin
                beat(1'b1, index == 3, kind, {8{word[16 * index +: 16]}});
            end
        end
    endtask

    integer snapshot_edge;

    task send_snapshot;
        input [7:0] sample;
        integer index;
        begin
            for (index = 0; index < 4; index = index + 1) begin
                beat(1'b1, index == 3, KIND_SNAPSHOT, {16{sample}});
            end
            snapshot_edge = driven_edge - 3;
        end
    endtask

    // Send a packet that ends after too few beats
    task send_fragment;
        input [1:0]   kind;
        input integer beats;
        integer index;
        begin
            for (index = 0; index < beats; index = index + 1) begin
                beat(1'b1, index == beats - 1, kind, {8{16'h0707}});
            end
        end
    endtask

    // Reset and wait for the ready time
    task reset_block;
        integer count;
        begin
            rst_n = 1'b0;
            for (count = 0; count < RESET_CYCLES; count = count + 1) begin
                beat(1'b0, 1'b0, KIND_SNAPSHOT, 128'd0);
            end
            rst_n = 1'b1;
            idle_until(driven_edge + 1 + READY_CYCLES + 10);
        end
    endtask

    // Send a request and wait for its response
    integer request_edge;
    integer response_delay;

    task read_back;
        input [7:0] target;
        begin
            response_words = 0;
            response_done  = 1'b0;
            send_control(KIND_REQUEST, {56'd0, target});
            request_edge = driven_edge;
            while (!response_done && edge_count < request_edge + SERVE_LIMIT) begin
                beat(1'b0, 1'b0, KIND_SNAPSHOT, 128'd0);
            end
            response_delay = response_first - request_edge;
        end
    endtask

    // Status fields
    function integer passes_completed;
        input dummy;
        begin
            passes_completed = response[0][31:0];
        end
    endfunction

    function integer accepted_snapshots;
        input dummy;
        begin
            accepted_snapshots = response[0][63:32];
        end
    endfunction

    function integer discarded_snapshots;
        input dummy;
        begin
            discarded_snapshots = response[1][15:0];
        end
    endfunction

    function integer malformed_packets;
        input dummy;
        begin
            malformed_packets = response[1][31:16];
        end
    endfunction

    function integer quiet_rows;
        input dummy;
        begin
            quiet_rows = response[1][47:32];
        end
    endfunction

    function integer running;
        input dummy;
        begin
            running = response[2][16];
        end
    endfunction

    // Record outcomes
    reg [255:0]     case_name;
    reg [8*200-1:0] reason;
    reg [8*200-1:0] first_reason;
    integer         failures = 0;
    integer         case_start;

    task record_failure;
        begin
            if (failures == 0) begin
                first_reason = reason;
            end
            failures = failures + 1;
            $display("request_meet: %0s check failed, %0s", case_name, reason);
        end
    endtask

    task expect_value;
        input [8*64-1:0] field;
        input integer    got;
        input integer    expected;
        begin
            if (got != expected) begin
                $sformat(reason, "%0s %0d where %0d was expected", field, got, expected);
                record_failure;
            end
        end
    endtask

    task expect_placement;
        input [8*64-1:0] packet;
        input integer    got;
        input integer    expected;
        begin
            if (got != expected) begin
                $sformat(reason, "%0s placed at offset %0d, not %0d", packet, got, expected);
                record_failure;
            end
        end
    endtask

    // Return 1 if the last request got a status response
    function status_served;
        input dummy;
        begin
            status_served = response_done && response_words == 4;
        end
    endfunction

    task missing_response;
        input [8*64-1:0] request;
        begin
            $sformat(reason, "no complete response to the %0s request within %0d cycles", request, SERVE_LIMIT);
            record_failure;
        end
    endtask

    task show_status;
        input [8*64-1:0] moment;
        begin
            $display("request_meet: %0s %0s, served %0d cycles after the request, passes %0d, running %0d, accepted %0d, discarded %0d, malformed %0d, quiet rows %0d",
                     case_name, moment, response_delay, passes_completed(0), running(0), accepted_snapshots(0),
                     discarded_snapshots(0), malformed_packets(0), quiet_rows(0));
            $fflush;
        end
    endtask

    // Start calibration during a pass
    // A run without a count is replaced mid-pass by a count of 2. The pass in
    // progress is the first of the two, so calibration stops after one more.
    task run_start;
        begin
            reset_block;
            send_control(KIND_COMMAND, start_word(16'd0));
            idle(REQUEST_GAP);
            send_snapshot(8'h00);
            idle_until(snapshot_edge + MID_PASS - 3);
            send_control(KIND_COMMAND, start_word(16'd2));
            idle(REQUEST_GAP);

            // Read status at the end of pass 1
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after pass 1");
                disable run_start;
            end
            show_status("after pass 1");
            expect_value("passes after pass 1", passes_completed(0), 1);
            expect_value("running after pass 1", running(0), 1);

            // Read status at the end of pass 2
            idle(PACKET_GAP);
            send_snapshot(8'h00);
            idle(REQUEST_GAP);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after pass 2");
                disable run_start;
            end
            show_status("after pass 2");
            expect_value("passes after pass 2", passes_completed(0), 2);
            expect_value("running after pass 2", running(0), 0);

            // Check that a further snapshot starts no pass
            idle(PACKET_GAP);
            send_snapshot(8'h00);
            idle(REQUEST_GAP);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after a third snapshot");
                disable run_start;
            end
            show_status("after a third snapshot");
            if (response_delay > PROMPT_LIMIT) begin
                $sformat(reason, "status after a third snapshot served after %0d cycles, so a third pass ran",
                         response_delay);
                record_failure;
            end
            expect_value("passes after a third snapshot", passes_completed(0), 2);
            expect_value("running after a third snapshot", running(0), 0);
        end
    endtask

    // Set parameter during a pass
    // Zero snapshots have x^H x = 0, so the quiet threshold alone decides:
    // every row is quiet at 256 and none is at 0.
    task run_parameter;
        begin
            reset_block;
            send_control(KIND_COMMAND, start_word(16'd0));
            idle(REQUEST_GAP);

            // Pass 1 takes the value set in the window
            send_snapshot(8'h00);
            idle_until(snapshot_edge + WINDOW_LAST - 3);
            send_control(KIND_COMMAND, parameter_word(PARAMETER_QUIET_THRESHOLD, 32'd0));
            expect_placement("threshold 0 command in pass 1", driven_edge - snapshot_edge, WINDOW_LAST);
            idle_until(snapshot_edge + MID_PASS - 3);
            send_control(KIND_COMMAND, parameter_word(PARAMETER_QUIET_THRESHOLD, DEFAULT_QUIET_THRESHOLD));
            idle(REQUEST_GAP);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after pass 1");
                disable run_parameter;
            end
            show_status("after pass 1");
            expect_value("quiet rows after pass 1", quiet_rows(0), 0);

            // Pass 2 keeps the value set mid-pass 1, not one set a cycle after the window
            idle(PACKET_GAP);
            send_snapshot(8'h00);
            idle_until(snapshot_edge + WINDOW_LAST + 1 - 3);
            send_control(KIND_COMMAND, parameter_word(PARAMETER_QUIET_THRESHOLD, 32'd0));
            expect_placement("threshold 0 command in pass 2", driven_edge - snapshot_edge, WINDOW_LAST + 1);
            idle(REQUEST_GAP);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after pass 2");
                disable run_parameter;
            end
            show_status("after pass 2");
            expect_value("quiet rows after pass 2", quiet_rows(0), ROWS);

            // Pass 3 takes the value set just after the window
            idle(PACKET_GAP);
            send_snapshot(8'h00);
            idle(REQUEST_GAP);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after pass 3");
                disable run_parameter;
            end
            show_status("after pass 3");
            expect_value("quiet rows after pass 3", quiet_rows(0), ROWS);
        end
    endtask

    // Reset covariance during a pass
    integer baseline_delay;
    integer pass_snapshot;

    task expect_covariance_wait;
        input [8*64-1:0] moment;
        input integer    delay;
        begin
            $display("request_meet: %0s %0s, response %0d cycles later than after a plain pass", case_name, moment,
                     delay - baseline_delay);
            if (delay - baseline_delay < COVARIANCE_CYCLES - COVARIANCE_SLACK
                    || delay - baseline_delay > COVARIANCE_CYCLES + COVARIANCE_SLACK) begin
                $sformat(reason, "%0s response %0d cycles later than after a plain pass, not about %0d", moment,
                         delay - baseline_delay, COVARIANCE_CYCLES);
                record_failure;
            end
        end
    endtask

    task run_covariance;
        begin
            reset_block;
            send_control(KIND_COMMAND, start_word(16'd0));
            idle(REQUEST_GAP);

            // Time a response after a plain pass
            send_snapshot(8'h01);
            idle_until(snapshot_edge + MID_PASS - 3);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after pass 1");
                disable run_covariance;
            end
            baseline_delay = response_first - snapshot_edge;
            show_status("after pass 1");
            $display("request_meet: %0s plain pass, response %0d cycles after the pass snapshot", case_name,
                     baseline_delay);
            expect_value("passes after pass 1", passes_completed(0), 1);

            // Request during a pass with a covariance reset behind it
            idle(PACKET_GAP);
            send_snapshot(8'h02);
            idle_until(snapshot_edge + MID_PASS - 3);
            send_control(KIND_COMMAND, simple_word(OP_RESET_COVARIANCE));
            idle(REQUEST_GAP);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after pass 2");
                disable run_covariance;
            end
            show_status("after pass 2");
            expect_value("passes after pass 2", passes_completed(0), 2);
            expect_covariance_wait("request during pass 2", response_first - snapshot_edge);

            // Snapshot and request while the reset runs
            // The snapshot comes 4 cycles after the plain pass had its first
            // response word out, so pass 3 is over by then.
            idle(PACKET_GAP);
            send_snapshot(8'h03);
            idle_until(snapshot_edge + MID_PASS - 3);
            send_control(KIND_COMMAND, simple_word(OP_RESET_COVARIANCE));
            pass_snapshot = snapshot_edge;
            idle_until(pass_snapshot + baseline_delay + 4);
            send_snapshot(8'h04);
            idle(PACKET_GAP);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status during the reset after pass 3");
                disable run_covariance;
            end
            show_status("after the snapshot during the reset");
            expect_value("passes after pass 3", passes_completed(0), 3);
            expect_covariance_wait("request during the reset after pass 3", response_first - pass_snapshot);

            // Check that the next snapshot starts a pass
            idle(PACKET_GAP);
            send_snapshot(8'h05);
            idle_until(snapshot_edge + MID_PASS - 3);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after pass 4");
                disable run_covariance;
            end
            show_status("after pass 4");
            expect_value("passes after pass 4", passes_completed(0), 4);
            expect_value("response after pass 4, cycles from its snapshot", response_first - snapshot_edge,
                         baseline_delay);
        end
    endtask

    // Set tone during a pass
    // Tone B is set in the first cycle after the pass snapshot at which a
    // command can end, and tone C in the middle of the pass. The pass keeps
    // the errors of tone A and the next pass uses tone C.
    localparam integer TONE_A_I = 100;
    localparam integer TONE_A_Q = -60;
    localparam integer TONE_B_I = -150;
    localparam integer TONE_B_Q = 220;
    localparam integer TONE_C_I = 37;
    localparam integer TONE_C_Q = 301;

    integer tone_edge;
    integer tone_expected_phase;
    integer word_index;
    integer wrong_words;

    task expect_errors;
        input [8*64-1:0] moment;
        input integer    amplitude_i;
        input integer    amplitude_q;
        input integer    phase;
        reg [63:0] expected;
        begin
            expected = error_word(amplitude_i, amplitude_q, phase);
            wrong_words = 0;
            for (word_index = 0; word_index < 16; word_index = word_index + 1) begin
                if (response[word_index] !== expected) begin
                    wrong_words = wrong_words + 1;
                end
            end
            $display("request_meet: %0s errors %0s, word 0 %h, expected %h for (%0d, %0d) in phase %0d",
                     case_name, moment, response[0], expected, amplitude_i, amplitude_q, phase);
            if (wrong_words != 0) begin
                $sformat(reason, "errors %0s differ in %0d of 16 words from (%0d, %0d) in phase %0d", moment,
                         wrong_words, amplitude_i, amplitude_q, phase);
                record_failure;
            end
        end
    endtask

    task run_tone;
        begin
            reset_block;
            send_control(KIND_COMMAND, start_word(16'd0));
            idle(PACKET_GAP);
            send_control(KIND_COMMAND, tone_word(TONE_A_I, TONE_A_Q));
            tone_edge = driven_edge;

            // Pass snapshot in phase 3 of tone A
            idle(PACKET_GAP);
            while (tone_phase(edge_count + 1, tone_edge) != 3) begin
                beat(1'b0, 1'b0, KIND_SNAPSHOT, 128'd0);
            end
            send_snapshot(8'h00);
            tone_expected_phase = tone_phase(snapshot_edge, tone_edge);

            // Change the tone twice during the pass
            send_control(KIND_COMMAND, tone_word(TONE_B_I, TONE_B_Q));
            expect_placement("tone B command", driven_edge - snapshot_edge, 7);
            idle_until(snapshot_edge + MID_PASS - 3);
            send_control(KIND_COMMAND, tone_word(TONE_C_I, TONE_C_Q));
            tone_edge = driven_edge;
            idle(REQUEST_GAP);
            read_back(TARGET_ERRORS);
            if (!response_done || response_words != 16) begin
                missing_response("errors after pass 1");
                disable run_tone;
            end
            expect_errors("after pass 1", TONE_A_I, TONE_A_Q, tone_expected_phase);

            // Next pass snapshot in phase 1 of tone C
            idle(PACKET_GAP);
            while (tone_phase(edge_count + 1, tone_edge) != 1) begin
                beat(1'b0, 1'b0, KIND_SNAPSHOT, 128'd0);
            end
            send_snapshot(8'h00);
            tone_expected_phase = tone_phase(snapshot_edge, tone_edge);
            idle(REQUEST_GAP);
            read_back(TARGET_ERRORS);
            if (!response_done || response_words != 16) begin
                missing_response("errors after pass 2");
                disable run_tone;
            end
            expect_errors("after pass 2", TONE_C_I, TONE_C_Q, tone_expected_phase);
        end
    endtask

    // Clear status during a pass
    // Events before the clear (2 snapshots, 1 discarded, 1 malformed) and
    // after it (3, 2 and 2) differ, so a clear that comes late or not at all
    // shows in every counter. Rows are skipped one per period through the
    // pass, so a clear in the middle leaves only the later quiet rows.
    localparam integer CLEAR_OFFSET = 1400;

    integer event_index;

    task run_clear;
        begin
            reset_block;

            // Count events before the pass
            send_snapshot(8'h11);
            idle(PACKET_GAP);
            send_fragment(KIND_SNAPSHOT, 3);
            idle(PACKET_GAP);
            send_control(KIND_COMMAND, simple_word(OP_UNKNOWN));
            idle(PACKET_GAP);
            send_control(KIND_COMMAND, start_word(16'd0));
            idle(REQUEST_GAP);
            send_snapshot(8'h00);

            // Clear in the middle of the pass, then count new events
            idle_until(snapshot_edge + CLEAR_OFFSET - 3);
            send_control(KIND_COMMAND, simple_word(OP_CLEAR_STATUS));
            for (event_index = 0; event_index < 3; event_index = event_index + 1) begin
                idle(PACKET_GAP);
                send_snapshot(8'h22);
            end
            idle(PACKET_GAP);
            send_fragment(KIND_SNAPSHOT, 2);
            idle(PACKET_GAP);
            send_fragment(KIND_SNAPSHOT, 1);
            idle(PACKET_GAP);
            send_control(KIND_COMMAND, simple_word(OP_UNKNOWN));
            idle(PACKET_GAP);
            send_fragment(KIND_REQUEST, 2);
            idle(REQUEST_GAP);

            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after the pass");
                disable run_clear;
            end
            show_status("after the pass");
            expect_value("passes", passes_completed(0), 1);
            expect_value("accepted snapshots", accepted_snapshots(0), 3);
            expect_value("discarded snapshots", discarded_snapshots(0), 2);
            expect_value("malformed packets", malformed_packets(0), 2);
            if (quiet_rows(0) == 0 || quiet_rows(0) >= ROWS) begin
                $sformat(reason, "quiet rows %0d, where the rows after the clear alone, between 1 and %0d, were expected",
                         quiet_rows(0), ROWS - 1);
                record_failure;
            end
        end
    endtask

    // Clear status and a counted event in one cycle
    // One-beat command packets are malformed. Sent 1 to 5 cycles after a
    // clear, one of them reaches malformed_packets on the clear's edge. A pass
    // end is then placed on the clear's edge the same way.
    localparam integer FIRST_DISTANCE = 1;
    localparam integer LAST_DISTANCE  = 5;

    integer distance;
    integer clear_command_edge;
    integer clear_delay;
    integer event_lead;
    integer expected_count;
    integer meetings;
    integer pass_delay;

    task run_clear_event;
        begin
            reset_block;
            meetings    = 0;
            clear_delay = -1;

            // Sweep a malformed packet across the clear
            for (distance = FIRST_DISTANCE; distance <= LAST_DISTANCE; distance = distance + 1) begin
                idle(PACKET_GAP);
                send_fragment(KIND_COMMAND, 1);
                idle(PACKET_GAP);
                send_fragment(KIND_COMMAND, 1);
                idle(PACKET_GAP);
                clear_edge     = -1;
                malformed_edge = -1;
                send_control(KIND_COMMAND, simple_word(OP_CLEAR_STATUS));
                clear_command_edge = driven_edge;
                idle_until(clear_command_edge + distance);
                send_fragment(KIND_COMMAND, 1);
                idle(REQUEST_GAP);
                read_back(TARGET_STATUS);
                if (!status_served(0)) begin
                    missing_response("status after a clear");
                    disable run_clear_event;
                end
                if (clear_edge < 0 || malformed_edge < 0) begin
                    $sformat(reason, "distance %0d, the clear or the event never reached the counters", distance);
                    record_failure;
                    disable run_clear_event;
                end
                clear_delay    = clear_edge - clear_command_edge;
                event_lead     = malformed_edge - clear_edge;
                expected_count = (event_lead > 0) ? 1 : 0;
                if (event_lead == 0) begin
                    meetings = meetings + 1;
                end
                $display("request_meet: %0s malformed packet %0d cycles after the clear, %0s, malformed packets %0d",
                         case_name, distance,
                         (event_lead == 0) ? "counted on the clear's edge"
                         : (event_lead < 0) ? "counted before the clear" : "counted after the clear",
                         malformed_packets(0));
                expect_value("malformed packets", malformed_packets(0), expected_count);
            end
            if (meetings != 1) begin
                $sformat(reason, "%0d distances met the clear on its edge, not 1", meetings);
                record_failure;
            end

            // Time the pass count
            send_control(KIND_COMMAND, start_word(16'd0));
            idle(REQUEST_GAP);
            pass_count_edge = -1;
            send_snapshot(8'h00);
            idle_until(snapshot_edge + MID_PASS - 3);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after pass 1");
                disable run_clear_event;
            end
            show_status("after pass 1");
            expect_value("passes after pass 1", passes_completed(0), 1);
            pass_delay = pass_count_edge - snapshot_edge;
            $display("request_meet: %0s a clear acts %0d cycles after its command and a pass is counted %0d cycles after its snapshot",
                     case_name, clear_delay, pass_delay);

            // Clear on the edge that counts pass 2
            idle(PACKET_GAP);
            send_snapshot(8'h00);
            idle_until(snapshot_edge + pass_delay - clear_delay - 3);
            clear_edge      = -1;
            pass_count_edge = -1;
            send_control(KIND_COMMAND, simple_word(OP_CLEAR_STATUS));
            expect_placement("clear command before the end of pass 2", driven_edge - snapshot_edge,
                             pass_delay - clear_delay);
            idle(PACKET_GAP);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after pass 2");
                disable run_clear_event;
            end
            show_status("after pass 2");
            if (clear_edge < 0 || clear_edge != pass_count_edge) begin
                $sformat(reason, "the clear reached the counters on edge %0d and the pass end on edge %0d",
                         clear_edge, pass_count_edge);
                record_failure;
            end
            expect_value("passes after pass 2", passes_completed(0), 0);
        end
    endtask

    // Stop a case that stalls
    initial begin
        #(CASE_LIMIT + 2 * READY_CYCLES);
        $display("request_meet: %0s FAIL, bench stalled after %0d cycles", case_name, edge_count);
        $finish;
    end

    // Run the case given by +case
    initial begin
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "start";
        end
        @(posedge clk);
        #0.1;
        case_start = edge_count;
        $display("request_meet: %0s running", case_name);
        $fflush;
        if (case_name == "start") begin
            run_start;
        end else if (case_name == "parameter") begin
            run_parameter;
        end else if (case_name == "covariance") begin
            run_covariance;
        end else if (case_name == "tone") begin
            run_tone;
        end else if (case_name == "clear") begin
            run_clear;
        end else if (case_name == "clear_event") begin
            run_clear_event;
        end else begin
            reason = "unknown case";
            record_failure;
        end
        if (failures == 0) begin
            $display("request_meet: %0s pass", case_name);
        end else begin
            $display("request_meet: %0s FAIL, %0s", case_name, first_reason);
        end
        $display("request_meet: %0s took %0d cycles", case_name, edge_count - case_start);
        $finish;
    end

endmodule
