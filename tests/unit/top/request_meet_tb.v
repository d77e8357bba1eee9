// Request meeting bench

`timescale 1ns/1ps

module request_meet_tb;

    localparam [7:0] OP_SET_TONE         = 8'h01;
    localparam [7:0] OP_SET_PARAMETER    = 8'h02;
    localparam [7:0] OP_START            = 8'h03;
    localparam [7:0] OP_STOP             = 8'h04;
    localparam [7:0] OP_CLEAR_STATUS     = 8'h05;
    localparam [7:0] OP_RESET_COVARIANCE = 8'h06;
    localparam [7:0] OP_UNKNOWN          = 8'h07;

    localparam [7:0] TARGET_COEFFICIENTS = 8'h00;
    localparam [7:0] TARGET_ERRORS = 8'h02;
    localparam [7:0] TARGET_STATUS = 8'h03;

    localparam [7:0] PARAMETER_QUIET_THRESHOLD = 8'd3;
    localparam integer DEFAULT_QUIET_THRESHOLD = 256;

    localparam [1:0] KIND_SNAPSHOT = 2'd0;
    localparam [1:0] KIND_WEIGHTS  = 2'd1;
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
    localparam integer CASE_LIMIT  = 24000;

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
    integer    response_last = 0;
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
                response_last = edge_count + 1;
            end
        end
    end

    // Count marked beam transfers
    integer marked_count = 0;
    integer marked_edge = -1;

    always @(posedge clk) begin
        if (m_axis_tvalid && m_axis_tuser == 2'd2) begin
            if (marked_count == 0) begin
                marked_edge = edge_count + 1;
            end
            marked_count = marked_count + 1;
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

    function [63:0] row_request;
        input [4:0] row;
        begin
            row_request = {51'd0, row, TARGET_COEFFICIENTS};
        end
    endfunction

    // Sample of one element in the ramp snapshot, {Q, I}
    function [15:0] ramp_sample;
        input integer element;
        reg [7:0] sample_i;
        reg [7:0] sample_q;
        begin
            sample_i = 7 * element - 100;
            sample_q = 60 - 5 * element;
            ramp_sample = {sample_q, sample_i};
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

    // Send a snapshot with its own sample on every element
    task send_ramp_snapshot;
        integer index;
        integer lane;
        reg [127:0] data;
        begin
            for (index = 0; index < 4; index = index + 1) begin
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    data[16 * lane +: 16] = ramp_sample(4 * lane + index);
                end
                beat(1'b1, index == 3, KIND_SNAPSHOT, data);
            end
            snapshot_edge = driven_edge - 3;
        end
    endtask

    // Send snapshots back to back while a whole one fits before the target edge
    // The first snapshot at or after rider_target is kept in rider_edge, since
    // that snapshot carries the commit of a pass.
    integer rider_target = 0;
    integer rider_edge = -1;

    task send_train_until;
        input integer target;
        input         ramp;
        begin
            while (edge_count + 5 <= target) begin
                if (ramp) begin
                    send_ramp_snapshot;
                end else begin
                    send_snapshot(8'h00);
                end
                if (rider_edge < 0 && snapshot_edge >= rider_target) begin
                    rider_edge = snapshot_edge;
                end
            end
            idle_until(target);
        end
    endtask

    // Send one weight word to every element
    task send_weights;
        input [47:0] word;
        integer index;
        begin
            for (index = 0; index < 12; index = index + 1) begin
                beat(1'b1, index == 11, KIND_WEIGHTS, {8{word[16 * (index % 3) +: 16]}});
            end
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
    integer ready_edge;

    task pulse_reset;
        input integer cycles;
        integer count;
        begin
            rst_n = 1'b0;
            for (count = 0; count < cycles; count = count + 1) begin
                beat(1'b0, 1'b0, KIND_SNAPSHOT, 128'd0);
            end
            rst_n = 1'b1;
            ready_edge = driven_edge + 1 + READY_CYCLES;
        end
    endtask

    task reset_block;
        begin
            pulse_reset(RESET_CYCLES);
            idle_until(ready_edge + 10);
        end
    endtask

    // Send a request and wait for its response
    integer request_edge;
    integer response_delay;

    task send_request;
        input [63:0] word;
        begin
            response_words = 0;
            response_done  = 1'b0;
            send_control(KIND_REQUEST, word);
            request_edge = driven_edge;
        end
    endtask

    task await_response;
        begin
            while (!response_done && edge_count < request_edge + SERVE_LIMIT) begin
                beat(1'b0, 1'b0, KIND_SNAPSHOT, 128'd0);
            end
            response_delay = response_first - request_edge;
        end
    endtask

    task read_back;
        input [7:0] target;
        begin
            send_request({56'd0, target});
            await_response;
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

    // Stop or start calibration at the last write of a pass
    // A command whose last beat is END_OFFSET cycles after the pass snapshot
    // reaches the engine on the edge of the pass's last write. Each case places
    // its command there and one cycle to either side, and judges the passes
    // from the marked beam transfer and the status words.
    localparam integer END_OFFSET    = 2739;
    localparam integer COMMIT_OFFSET = 2748;
    localparam integer BEAM_LATENCY  = 20;

    // A snapshot can be a pass snapshot from 5 cycles after a start command
    localparam integer START_LEAD = 5;

    // Snapshots sent after the commit rider, so that a further pass would have begun
    localparam integer RIDER_TRAIN = 32;

    integer         pass_edge;
    integer         command_offset;
    integer         passes_before;
    reg             case_stopped;
    reg [8*64-1:0]  moment;

    // Check that the commit of the pass rode on the expected snapshot
    task expect_commit;
        input [8*64-1:0] label;
        begin
            if (marked_edge != rider_edge + BEAM_LATENCY) begin
                $sformat(reason, "%0s, first marked beam transfer at offset %0d from the pass snapshot, not %0d",
                         label, marked_edge - pass_edge, rider_edge + BEAM_LATENCY - pass_edge);
                record_failure;
            end
        end
    endtask

    // Run one pass with a command near its last write
    // extra_passes is the number of passes that must follow the one in progress.
    task end_command;
        input [63:0]     run_word;
        input [63:0]     command_word;
        input [8*32-1:0] command_name;
        input integer    offset;
        input integer    extra_passes;
        begin
            // Let a commit still waiting from an earlier run ride before counting marks
            idle(PACKET_GAP);
            send_snapshot(8'h00);
            idle(BEAM_LATENCY);
            marked_count = 0;
            marked_edge  = -1;
            send_control(KIND_COMMAND, run_word);
            pass_edge    = driven_edge + START_LEAD;
            rider_target = pass_edge + COMMIT_OFFSET;
            rider_edge   = -1;

            // Place the command, then keep the snapshots coming
            send_train_until(pass_edge + offset - 3, 1'b0);
            send_control(KIND_COMMAND, command_word);
            $sformat(moment, "%0s at offset %0d", command_name, driven_edge - pass_edge);
            expect_placement(moment, driven_edge - pass_edge, offset);
            send_train_until(rider_target + RIDER_TRAIN, 1'b0);
            expect_commit(moment);

            // Count the passes
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response(moment);
                case_stopped = 1'b1;
                disable end_command;
            end
            show_status(moment);
            $display("request_meet: %0s %0s, marked transfers %0d, the first %0d cycles after the pass snapshot",
                     case_name, moment, marked_count, marked_edge - pass_edge);
            expect_value("passes after the pass", passes_completed(0) - passes_before, 1 + extra_passes);
            expect_value("running after the pass", running(0), 0);
            if (extra_passes == 0) begin
                expect_value("marked transfers", marked_count, 1);
                if (response_delay > PROMPT_LIMIT) begin
                    $sformat(reason, "%0s, status served after %0d cycles, so a pass ran after the one in progress",
                             moment, response_delay);
                    record_failure;
                end
            end else begin
                // Check that a further snapshot starts no pass
                idle(PACKET_GAP);
                send_snapshot(8'h00);
                idle(REQUEST_GAP);
                read_back(TARGET_STATUS);
                if (!status_served(0)) begin
                    missing_response("status after a further snapshot");
                    case_stopped = 1'b1;
                    disable end_command;
                end
                show_status("after a further snapshot");
                expect_value("passes after a further snapshot", passes_completed(0) - passes_before,
                             1 + extra_passes);
                if (response_delay > PROMPT_LIMIT) begin
                    $sformat(reason, "%0s, status after a further snapshot served after %0d cycles, so one pass too many ran",
                             moment, response_delay);
                    record_failure;
                end
            end
            passes_before = passes_completed(0);
        end
    endtask

    // A stop ends the run after the pass in progress at every offset.
    task run_stop_end;
        begin
            reset_block;
            passes_before = 0;
            case_stopped  = 1'b0;
            for (command_offset = END_OFFSET - 1; command_offset <= END_OFFSET + 1 && !case_stopped;
                    command_offset = command_offset + 1) begin
                end_command(start_word(16'd0), simple_word(OP_STOP), "stop", command_offset, 0);
            end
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

    // A start of count 1 replaces a count of 5. Up to the last write it makes
    // the pass in progress the last one. One cycle later the pass has ended,
    // so exactly one more pass runs.
    task run_start_end;
        begin
            reset_block;
            passes_before = 0;
            case_stopped  = 1'b0;
            for (command_offset = END_OFFSET - 1; command_offset <= END_OFFSET + 1 && !case_stopped;
                    command_offset = command_offset + 1) begin
                end_command(start_word(16'd5), start_word(16'd1), "start of count 1", command_offset,
                            (command_offset > END_OFFSET) ? 1 : 0);
            end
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

    // Coefficient row readback during a covariance reset
    // The reset changes no coefficient, so a row read while it runs must equal
    // the same row read after it. The first part sends the reset right behind
    // the request. In the second part the request waits behind a reset and is
    // served in the one idle cycle before a second reset that was queued
    // behind the first. Each part asks for a row other than the one read just
    // before it, so a stale macro output cannot pass for the right word.
    localparam integer CAL_TONE_I = 200;
    localparam integer CAL_TONE_Q = -100;
    localparam [4:0]   FIRST_ROW = 5'd4;
    localparam [4:0]   SECOND_ROW = 5'd9;
    localparam integer QUEUE_DELAY = 40;

    reg [319:0] row_words;
    reg [319:0] first_row_before;
    reg [319:0] second_row_before;
    reg [319:0] row_during;
    integer     reset_edge;
    integer     second_reset_edge;
    integer     tap;
    integer     wrong_taps;

    function [319:0] identity_row;
        input dummy;
        begin
            identity_row = 320'd0;
            identity_row[64 * 2 +: 64] = 64'd16384;
        end
    endfunction

    // Collect the words of a row response
    function row_served;
        input dummy;
        begin
            row_served = response_done && response_words == 5;
        end
    endfunction

    function [319:0] response_row;
        input dummy;
        integer index;
        begin
            for (index = 0; index < 5; index = index + 1) begin
                response_row[64 * index +: 64] = response[index];
            end
        end
    endfunction

    task read_row;
        input [4:0] row;
        begin
            send_request(row_request(row));
            await_response;
            row_words = response_row(0);
        end
    endtask

    task expect_row;
        input [8*64-1:0] label;
        input [319:0]    got;
        input [319:0]    expected;
        begin
            wrong_taps = 0;
            for (tap = 0; tap < 5; tap = tap + 1) begin
                if (got[64 * tap +: 64] !== expected[64 * tap +: 64]) begin
                    wrong_taps = wrong_taps + 1;
                end
            end
            $display("request_meet: %0s %0s, word 0 %h, expected %h, %0d of 5 words differ", case_name, label,
                     got[63:0], expected[63:0], wrong_taps);
            if (wrong_taps != 0) begin
                $sformat(reason, "%0s differs in %0d of 5 words, word 0 %h where %h was expected", label,
                         wrong_taps, got[63:0], expected[63:0]);
                record_failure;
            end
        end
    endtask

    // Check that the words left the pins while a reset ran
    task expect_inside_reset;
        input [8*64-1:0] label;
        input integer    start_edge;
        begin
            $display("request_meet: %0s %0s, words at %0d to %0d cycles after the reset started", case_name, label,
                     response_first - start_edge, response_last - start_edge);
            if (response_first < start_edge || response_last >= start_edge + COVARIANCE_CYCLES) begin
                $sformat(reason, "%0s left the pins %0d to %0d cycles after the reset started, not during it",
                         label, response_first - start_edge, response_last - start_edge);
                record_failure;
            end
        end
    endtask

    task run_row_covariance;
        begin
            reset_block;

            // Run one pass on the ramp snapshot
            send_control(KIND_COMMAND, tone_word(CAL_TONE_I, CAL_TONE_Q));
            idle(PACKET_GAP);
            send_control(KIND_COMMAND, start_word(16'd1));
            idle(REQUEST_GAP);
            send_ramp_snapshot;
            idle_until(snapshot_edge + MID_PASS - 3);
            read_row(FIRST_ROW);
            if (!row_served(0)) begin
                missing_response("first row after the pass");
                disable run_row_covariance;
            end
            first_row_before = row_words;
            idle(PACKET_GAP);
            read_row(SECOND_ROW);
            if (!row_served(0)) begin
                missing_response("second row after the pass");
                disable run_row_covariance;
            end
            second_row_before = row_words;
            if (first_row_before == identity_row(0) || second_row_before == identity_row(0)) begin
                reason = "the pass left a row at the identity, so the case shows nothing";
                record_failure;
            end

            // Reset the covariance right behind a row request
            idle(PACKET_GAP);
            send_request(row_request(FIRST_ROW));
            send_control(KIND_COMMAND, simple_word(OP_RESET_COVARIANCE));
            expect_placement("reset covariance behind the row request", driven_edge - request_edge, 4);
            reset_edge = driven_edge + 4;
            await_response;
            if (!row_served(0)) begin
                missing_response("row during the reset");
                disable run_row_covariance;
            end
            row_during = response_row(0);
            expect_inside_reset("row during the reset", reset_edge);
            idle_until(reset_edge + COVARIANCE_CYCLES + PACKET_GAP);
            read_row(FIRST_ROW);
            if (!row_served(0)) begin
                missing_response("row after the reset");
                disable run_row_covariance;
            end
            expect_row("row during the reset", row_during, row_words);
            expect_row("row after the reset", row_words, first_row_before);

            // Serve a row request between two covariance resets
            idle(PACKET_GAP);
            send_control(KIND_COMMAND, simple_word(OP_RESET_COVARIANCE));
            reset_edge        = driven_edge + 4;
            second_reset_edge = reset_edge + COVARIANCE_CYCLES + 1;
            idle_until(reset_edge + QUEUE_DELAY - 3);
            send_request(row_request(SECOND_ROW));
            idle(PACKET_GAP);
            send_control(KIND_COMMAND, simple_word(OP_RESET_COVARIANCE));
            await_response;
            if (!row_served(0)) begin
                missing_response("row between two resets");
                disable run_row_covariance;
            end
            row_during = response_row(0);
            expect_inside_reset("row between two resets", second_reset_edge);
            idle_until(second_reset_edge + COVARIANCE_CYCLES + PACKET_GAP);
            read_row(SECOND_ROW);
            if (!row_served(0)) begin
                missing_response("row after two resets");
                disable run_row_covariance;
            end
            expect_row("row between two resets", row_during, row_words);
            expect_row("row after two resets", row_words, second_row_before);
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

    // Error buffer across a reset
    // Reset clears control state only, so the errors of the last pass are
    // read back unchanged at the ready time. The ramp snapshot gives every
    // element an error of its own, so a buffer that reset overwrites shows.
    localparam integer MINIMUM_RESET = 8;

    reg [1023:0] errors_before;
    reg [1023:0] errors_expected;
    integer      error_phase;
    integer      pair;

    // Error of one element of the ramp snapshot under the identity band, where y = 2s
    function [21:0] ramp_error;
        input integer element;
        input integer phase;
        reg [15:0] sample;
        integer    reference_i;
        integer    reference_q;
        integer    error_i;
        integer    error_q;
        integer    sample_i;
        integer    sample_q;
        begin
            case (phase)
                0: begin
                    reference_i = CAL_TONE_I;
                    reference_q = CAL_TONE_Q;
                end
                1: begin
                    reference_i = -CAL_TONE_Q;
                    reference_q = CAL_TONE_I;
                end
                2: begin
                    reference_i = -CAL_TONE_I;
                    reference_q = -CAL_TONE_Q;
                end
                default: begin
                    reference_i = CAL_TONE_Q;
                    reference_q = -CAL_TONE_I;
                end
            endcase
            sample   = ramp_sample(element);
            sample_i = $signed(sample[7:0]);
            sample_q = $signed(sample[15:8]);
            error_i  = reference_i - 2 * sample_i;
            error_q  = reference_q - 2 * sample_q;
            error_i  = (error_i > 1023) ? 1023 : (error_i < -1024) ? -1024 : error_i;
            error_q  = (error_q > 1023) ? 1023 : (error_q < -1024) ? -1024 : error_q;
            ramp_error = {error_q[10:0], error_i[10:0]};
        end
    endfunction

    function [1023:0] response_errors;
        input dummy;
        integer index;
        begin
            for (index = 0; index < 16; index = index + 1) begin
                response_errors[64 * index +: 64] = response[index];
            end
        end
    endfunction

    task expect_error_words;
        input [8*64-1:0] label;
        input [1023:0]   got;
        input [1023:0]   expected;
        begin
            wrong_words = 0;
            for (pair = 0; pair < 16; pair = pair + 1) begin
                if (got[64 * pair +: 64] !== expected[64 * pair +: 64]) begin
                    wrong_words = wrong_words + 1;
                end
            end
            $display("request_meet: %0s %0s, words 0 and 1 %h %h, expected %h %h, %0d of 16 words differ",
                     case_name, label, got[63:0], got[127:64], expected[63:0], expected[127:64], wrong_words);
            if (wrong_words != 0) begin
                $sformat(reason, "%0s differ in %0d of 16 words, word 0 %h where %h was expected", label,
                         wrong_words, got[63:0], expected[63:0]);
                record_failure;
            end
        end
    endtask

    task run_reset_errors;
        begin
            reset_block;

            // Run one pass on a train of ramp snapshots
            send_weights({12'd0, 12'd0, 12'd0, 12'd1024});
            idle(PACKET_GAP);
            send_control(KIND_COMMAND, tone_word(CAL_TONE_I, CAL_TONE_Q));
            tone_edge = driven_edge;
            idle(PACKET_GAP);
            marked_count = 0;
            marked_edge  = -1;
            send_control(KIND_COMMAND, start_word(16'd1));
            pass_edge    = driven_edge + START_LEAD;
            rider_target = pass_edge + COMMIT_OFFSET;
            rider_edge   = -1;
            send_train_until(rider_target + RIDER_TRAIN, 1'b1);
            expect_commit("pass on the ramp train");

            // Read the errors of the pass
            error_phase = tone_phase(pass_edge, tone_edge);
            for (pair = 0; pair < 16; pair = pair + 1) begin
                errors_expected[64 * pair +: 64] = {10'd0, ramp_error(2 * pair + 1, error_phase),
                                                    10'd0, ramp_error(2 * pair, error_phase)};
            end
            read_back(TARGET_ERRORS);
            if (!response_done || response_words != 16) begin
                missing_response("errors after the pass");
                disable run_reset_errors;
            end
            errors_before = response_errors(0);
            expect_error_words("errors after the pass", errors_before, errors_expected);

            // Reset for the minimum time and read again at the ready time
            pulse_reset(MINIMUM_RESET);
            idle_until(ready_edge);
            read_back(TARGET_ERRORS);
            expect_placement("errors request after the reset", request_edge - 3 - ready_edge, 0);
            if (!response_done || response_words != 16) begin
                missing_response("errors after the reset");
                disable run_reset_errors;
            end
            expect_error_words("errors after the reset", response_errors(0), errors_before);
        end
    endtask

    // Snapshot right behind a short snapshot
    // A snapshot packet of 1, 2, 3 or 5 beats is discarded, and a snapshot may
    // start in the very next cycle. That snapshot must give the same beam
    // transfer as when it follows an idle stream. Ramp A goes ahead of each
    // probe, so a tile that keeps the partial sums of A shows in the beams.
    localparam integer BEAM_LOG = CASE_LIMIT + 2 * READY_CYCLES;
    localparam [47:0]  PROBE_WEIGHT = {12'h12c, 12'hd44, 12'h200, 12'h400};

    reg [63:0] beam_log [0:BEAM_LOG-1];
    reg        beam_seen [0:BEAM_LOG-1];
    reg [63:0] beam_a;
    reg [63:0] beam_b;
    reg [63:0] beam_probe;
    integer    fragment_beats;

    // Log every beam transfer by its edge
    always @(posedge clk) begin
        if (edge_count + 1 < BEAM_LOG) begin
            beam_seen[edge_count + 1] = m_axis_tvalid && !m_axis_tuser[0];
            beam_log[edge_count + 1] = m_axis_tdata;
        end
    end

    // Send the ramp snapshot, or its negative, with no idle cycle after the last beat
    task send_ramp;
        input negative;
        integer index;
        integer lane;
        reg [15:0]  sample;
        reg [127:0] data;
        begin
            for (index = 0; index < 4; index = index + 1) begin
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    sample = ramp_sample(4 * lane + index);
                    if (negative) begin
                        sample = {-sample[15:8], -sample[7:0]};
                    end
                    data[16 * lane +: 16] = sample;
                end
                beat(1'b1, index == 3, KIND_SNAPSHOT, data);
            end
            snapshot_edge = driven_edge - 3;
        end
    endtask

    // Return the beam transfer of the snapshot whose first beat was at the given edge
    task take_beam;
        input  integer    first_edge;
        input  [8*64-1:0] label;
        output [63:0]     word;
        begin
            idle_until(first_edge + BEAM_LATENCY + 2);
            word = beam_log[first_edge + BEAM_LATENCY];
            if (!beam_seen[first_edge + BEAM_LATENCY]) begin
                $sformat(reason, "%0s, no beam transfer %0d cycles after the first beat", label, BEAM_LATENCY);
                record_failure;
            end
        end
    endtask

    task run_short_snapshot;
        begin
            reset_block;
            send_weights(PROBE_WEIGHT);
            idle(PACKET_GAP);

            // Take the beams of ramp A and of its negative B on an idle stream
            send_ramp(1'b0);
            take_beam(snapshot_edge, "ramp A", beam_a);
            idle(PACKET_GAP);
            send_ramp(1'b1);
            take_beam(snapshot_edge, "ramp B", beam_b);
            $display("request_meet: %0s beam of A %h, beam of B %h", case_name, beam_a, beam_b);
            if (beam_a == beam_b) begin
                reason = "ramps A and B give one beam, so the case shows nothing";
                record_failure;
            end

            // Send B right behind each short or long packet
            for (fragment_beats = 1; fragment_beats <= 5; fragment_beats = fragment_beats + 1) begin
                if (fragment_beats != 4) begin
                    idle(PACKET_GAP);
                    send_ramp(1'b0);
                    idle(PACKET_GAP);
                    send_fragment(KIND_SNAPSHOT, fragment_beats);
                    send_ramp(1'b1);
                    $sformat(moment, "ramp B right behind a snapshot packet of %0d beats", fragment_beats);
                    take_beam(snapshot_edge, moment, beam_probe);
                    $display("request_meet: %0s %0s, beam %h", case_name, moment, beam_probe);
                    if (beam_probe != beam_b) begin
                        $sformat(reason, "%0s, beam %h where %h was expected", moment, beam_probe, beam_b);
                        record_failure;
                    end
                end
            end

            // Count the discarded packets
            idle(REQUEST_GAP);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after the probes");
                disable run_short_snapshot;
            end
            show_status("after the probes");
            expect_value("accepted snapshots", accepted_snapshots(0), 10);
            expect_value("discarded snapshots", discarded_snapshots(0), 4);
        end
    endtask

    // Carry of passes_completed into its high half
    // The carry needs 65,536 passes, about 180 million cycles, so the case
    // loads 65,534 into the low half through the hierarchy and runs the last
    // two passes before the carry. Everything else is judged at the ports.
    localparam [15:0] CARRY_PRELOAD = 16'hfffe;

    task run_passes_carry;
        begin
            reset_block;
            dut.status.passes_counter.low_half = CARRY_PRELOAD;
            idle(PACKET_GAP);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after the preload");
                disable run_passes_carry;
            end
            show_status("after the preload");
            expect_value("passes after the preload", passes_completed(0), CARRY_PRELOAD);

            // Run two passes and read the count after each
            send_control(KIND_COMMAND, start_word(16'd2));
            idle(REQUEST_GAP);
            send_snapshot(8'h00);
            idle_until(snapshot_edge + MID_PASS - 3);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after pass 1");
                disable run_passes_carry;
            end
            show_status("after pass 1");
            expect_value("passes after pass 1", passes_completed(0), 32'h0000_ffff);

            idle(PACKET_GAP);
            send_snapshot(8'h00);
            idle(REQUEST_GAP);
            read_back(TARGET_STATUS);
            if (!status_served(0)) begin
                missing_response("status after pass 2");
                disable run_passes_carry;
            end
            show_status("after pass 2");
            expect_value("passes after pass 2", passes_completed(0), 32'h0001_0000);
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
        if (case_name == "stop_end") begin
            run_stop_end;
        end else if (case_name == "start") begin
            run_start;
        end else if (case_name == "start_end") begin
            run_start_end;
        end else if (case_name == "parameter") begin
            run_parameter;
        end else if (case_name == "covariance") begin
            run_covariance;
        end else if (case_name == "tone") begin
            run_tone;
        end else if (case_name == "clear") begin
            run_clear;
        end else if (case_name == "row_covariance") begin
            run_row_covariance;
        end else if (case_name == "clear_event") begin
            run_clear_event;
        end else if (case_name == "reset_errors") begin
            run_reset_errors;
        end else if (case_name == "short_snapshot") begin
            run_short_snapshot;
        end else if (case_name == "passes_carry") begin
            run_passes_carry;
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
