// Pass-start window bench

`timescale 1ns/1ps

module pass_window_tb;

    localparam [63:0] START_CALIBRATION = 64'h0000_0000_0000_0003;
    localparam [63:0] STOP_CALIBRATION  = 64'h0000_0000_0000_0004;
    localparam [63:0] RESET_COVARIANCE  = 64'h0000_0000_0000_0006;
    localparam [63:0] READ_STATUS       = 64'h0000_0000_0000_0003;
    localparam [63:0] READ_SLOT0        = 64'h0000_0000_0000_0001;
    localparam [63:0] READ_SLOT1        = 64'h0000_0000_0000_0101;

    localparam [1:0] KIND_SNAPSHOT = 2'd0;
    localparam [1:0] KIND_COMMAND  = 2'd2;
    localparam [1:0] KIND_REQUEST  = 2'd3;

    localparam integer RESET_CYCLES  = 10;
    localparam integer READY_CYCLES  = 300;
    localparam integer SNAPSHOT_LEAD = 30;
    localparam integer TRAIN         = 8;

    // A request waits at most for a pass (2,748 cycles from its snapshot) and a
    // covariance reset behind it (240 cycles), so a response still missing
    // 4,000 cycles after the request marks a lock-up.
    localparam integer SERVE_LIMIT = 4000;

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

    // Collect readback words and count marked beams
    integer    marks_seen = 0;
    integer    words_seen = 0;
    integer    first_word_edge = 0;
    integer    last_word_edge = 0;
    reg        response_done = 1'b0;
    reg [63:0] response [0:15];

    always @(posedge clk) begin
        if (m_axis_tvalid && m_axis_tuser == 2'd2) begin
            marks_seen = marks_seen + 1;
        end
        if (m_axis_tvalid && m_axis_tuser[0]) begin
            if (words_seen == 0) begin
                first_word_edge = edge_count + 1;
            end
            if (words_seen < 16) begin
                response[words_seen] = m_axis_tdata;
            end
            words_seen = words_seen + 1;
            if (m_axis_tuser[1]) begin
                response_done  = 1'b1;
                last_word_edge = edge_count + 1;
            end
        end
    end

    // Watch the pass flag
    // These edges only explain a case in the log, the verdict comes from the ports.
    integer pass_rise_edge = 0;
    integer pass_fall_edge = 0;
    reg     pass_seen = 1'b0;

    always @(posedge clk) begin
        if (dut.pass_active && !pass_seen && pass_rise_edge == 0) begin
            pass_rise_edge = edge_count;
        end
        if (!dut.pass_active && pass_seen && pass_rise_edge != 0 && pass_fall_edge == 0) begin
            pass_fall_edge = edge_count;
        end
        pass_seen = dut.pass_active;
    end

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

    // Send snapshot number `which` of this case
    // Every lane of beat b carries {case, which, b}, so a slot readback names the
    // snapshot and the case that wrote it.
    integer case_id;

    task send_snapshot;
        input integer which;
        integer index;
        begin
            for (index = 0; index < 4; index = index + 1) begin
                beat(1'b1, index == 3, KIND_SNAPSHOT, {8{case_id[7:0], which[3:0], index[3:0]}});
            end
        end
    endtask

    // Request a readback and wait for the whole response
    integer request_edge;
    reg     served;

    task send_request;
        input [63:0] word;
        begin
            words_seen    = 0;
            response_done = 1'b0;
            send_control(KIND_REQUEST, word);
            request_edge = driven_edge;
        end
    endtask

    task wait_response;
        begin
            while (!response_done && edge_count < request_edge + SERVE_LIMIT) begin
                beat(1'b0, 1'b0, KIND_SNAPSHOT, 128'd0);
            end
            served = response_done;
        end
    endtask

    // Name the snapshot held in a slot response
    // The result is the snapshot number, or -1 for data of another case or none.
    function integer slot_snapshot;
        input integer words;
        integer index;
        reg [15:0] lane;
        begin
            slot_snapshot = (words == 8) ? response[0][7:4] : -1;
            for (index = 0; index < 8; index = index + 1) begin
                lane = {case_id[7:0], response[0][7:4], 2'b00, index[2:1]};
                if (response[index] !== {4{lane}}) begin
                    slot_snapshot = -1;
                end
            end
        end
    endfunction

    // Reset and wait for the ready time
    integer release_edge;

    task reset_block;
        integer count;
        begin
            rst_n = 1'b0;
            for (count = 0; count < RESET_CYCLES; count = count + 1) begin
                beat(1'b0, 1'b0, KIND_SNAPSHOT, 128'd0);
            end
            rst_n = 1'b1;
            release_edge = edge_count + 1;
            idle_until(release_edge + READY_CYCLES + 10);
        end
    endtask

    // Run one case
    // The offset is the edge of the command's last beat minus the edge of the
    // snapshot's first beat. The two packets cannot overlap on the stream, so
    // offsets 0 to 6 cannot be placed. Snapshot 0 is the pass snapshot, and
    // snapshots 1 to 8 follow back to back once the first response is out.
    reg  [63:0]  command_word;
    reg  [255:0] command_name;
    integer      errors = 0;
    integer      cases = 0;
    integer      start_last;
    integer      snapshot_first;
    integer      command_last;
    integer      status_request;
    integer      status_first_word;
    integer      first_passes;
    integer      first_running;
    integer      train_first;
    integer      slot0;
    integer      slot1;
    integer      next_snapshot;
    integer      next_slot;
    integer      final_passes;
    integer      index;
    integer      current_offset;
    reg  [127:0] outcome;

    task case_error;
        input [511:0] text;
        begin
            $display("pass_window: ERROR %0s offset %0d %0s", command_name, current_offset, text);
            errors = errors + 1;
        end
    endtask

    task run_case;
        input integer offset;
        begin
            cases = cases + 1;
            current_offset = offset;
            case_id = (command_word == STOP_CALIBRATION ? 0 : 64) + offset + 8;
            if (offset >= 0 && offset <= 6) begin
                $display("pass_window: %0s offset %0d not placeable", command_name, offset);
            end else begin
                reset_block;
                pass_rise_edge = 0;
                pass_fall_edge = 0;
                marks_seen     = 0;

                // Start calibration that runs until stopped
                send_control(KIND_COMMAND, START_CALIBRATION);
                start_last = driven_edge;

                // Place the snapshot, the command and the status request
                // The request goes right after the snapshot, or after the command
                // where the command takes those cycles.
                if (offset < 0) begin
                    idle_until(start_last + SNAPSHOT_LEAD + offset - 3);
                    send_control(KIND_COMMAND, command_word);
                    command_last = driven_edge;
                    idle_until(start_last + SNAPSHOT_LEAD);
                    send_snapshot(0);
                    snapshot_first = driven_edge - 3;
                    send_request(READ_STATUS);
                end else if (offset <= 10) begin
                    idle_until(start_last + SNAPSHOT_LEAD);
                    send_snapshot(0);
                    snapshot_first = driven_edge - 3;
                    idle_until(snapshot_first + offset - 3);
                    send_control(KIND_COMMAND, command_word);
                    command_last = driven_edge;
                    send_request(READ_STATUS);
                end else begin
                    idle_until(start_last + SNAPSHOT_LEAD);
                    send_snapshot(0);
                    snapshot_first = driven_edge - 3;
                    send_request(READ_STATUS);
                    idle_until(snapshot_first + offset - 3);
                    send_control(KIND_COMMAND, command_word);
                    command_last = driven_edge;
                end
                if (command_last - snapshot_first != offset) begin
                    case_error("placed at another offset");
                end
                status_request = request_edge;

                // Wait for the first response
                wait_response;
                if (!served) begin
                    $display("pass_window: %0s offset %0d locked, no response in %0d cycles, pass_active %0d, engine idle %0d, running %0d",
                             command_name, offset, SERVE_LIMIT, dut.pass_active, dut.engine_idle,
                             dut.calibration_running);
                end else begin
                    status_first_word = first_word_edge;
                    first_passes      = response[0][31:0];
                    first_running     = response[2][16];
                    if (words_seen != 4) begin
                        case_error("gave a status response of another length");
                    end

                    // Restart a stopped calibration, then send the snapshot train
                    if (!first_running) begin
                        send_control(KIND_COMMAND, START_CALIBRATION);
                    end
                    train_first = driven_edge + 1;
                    for (index = 1; index <= TRAIN; index = index + 1) begin
                        send_snapshot(index);
                    end

                    // Read both slots once the next pass has ended, then the status
                    send_request(READ_SLOT0);
                    wait_response;
                    slot0 = served ? slot_snapshot(words_seen) : -2;
                    send_request(READ_SLOT1);
                    wait_response;
                    slot1 = served ? slot_snapshot(words_seen) : -2;
                    send_request(READ_STATUS);
                    wait_response;
                    final_passes = served ? response[0][31:0] : -1;

                    // Judge the case from the ports
                    next_snapshot = -1;
                    next_slot     = -1;
                    if (first_passes == 1 && slot0 == 0) begin
                        outcome   = "runs";
                        next_slot = 1;
                    end else if (first_passes == 0 && slot0 == 0) begin
                        outcome   = "abandoned";
                        next_slot = 1;
                    end else if (first_passes == 0 && slot0 >= 1) begin
                        outcome   = "dropped";
                        next_slot = 0;
                    end else begin
                        outcome = "unknown";
                        case_error("left slot 0 and the pass count unexplained");
                    end
                    if (next_slot == 0) begin
                        next_snapshot = slot0;
                    end else if (next_slot == 1) begin
                        next_snapshot = slot1;
                    end
                    if (next_slot >= 0 && next_snapshot < 1) begin
                        case_error("started no next pass from the snapshot train");
                    end
                    if (final_passes != first_passes + 1) begin
                        case_error("did not count the next pass");
                    end

                    // Only a pass that ran commits, and its commit rides on the train
                    if (marks_seen != (outcome == "runs" ? 1 : 0)) begin
                        case_error("marked another number of beams");
                    end
                    $display("pass_window: %0s offset %0d %0s, request %0d served at %0d, running %0d, passes %0d then %0d, next pass on snapshot %0d at %0d in slot %0d, marks %0d, train from %0d, pass flag %0d to %0d",
                             command_name, offset, outcome, status_request - snapshot_first,
                             status_first_word - snapshot_first, first_running, first_passes, final_passes,
                             next_snapshot, train_first + 4 * (next_snapshot - 1) - snapshot_first, next_slot,
                             marks_seen, train_first - snapshot_first,
                             pass_rise_edge == 0 ? 0 : pass_rise_edge - snapshot_first,
                             pass_fall_edge == 0 ? 0 : pass_fall_edge - snapshot_first);
                end
            end
            $fflush;
        end
    endtask

    // Sweep the offsets
    integer first_offset;
    integer last_offset;
    integer case_offset;

    initial begin
        if (!$value$plusargs("command=%s", command_name)) begin
            command_name = "stop";
        end
        if (!$value$plusargs("first_offset=%d", first_offset)) begin
            first_offset = -8;
        end
        if (!$value$plusargs("last_offset=%d", last_offset)) begin
            last_offset = 20;
        end
        if (command_name == "stop") begin
            command_word = STOP_CALIBRATION;
        end else if (command_name == "covariance") begin
            command_word = RESET_COVARIANCE;
        end else begin
            $display("pass_window: ERROR unknown command %0s", command_name);
            $finish;
        end

        @(posedge clk);
        #0.1;
        for (case_offset = first_offset; case_offset <= last_offset; case_offset = case_offset + 1) begin
            run_case(case_offset);
        end
        $display("pass_window: %0s done, %0d cases, %0d errors", command_name, cases, errors);
        $finish;
    end

endmodule
