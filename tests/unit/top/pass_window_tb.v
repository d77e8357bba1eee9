// Pass-start window bench

`timescale 1ns/1ps

module pass_window_tb;

    localparam [63:0] START_CALIBRATION = 64'h0000_0000_0000_0003;
    localparam [63:0] STOP_CALIBRATION  = 64'h0000_0000_0000_0004;
    localparam [63:0] RESET_COVARIANCE  = 64'h0000_0000_0000_0006;
    localparam [63:0] READ_STATUS       = 64'h0000_0000_0000_0003;

    localparam [1:0] KIND_SNAPSHOT = 2'd0;
    localparam [1:0] KIND_COMMAND  = 2'd2;
    localparam [1:0] KIND_REQUEST  = 2'd3;

    localparam integer RESET_CYCLES  = 10;
    localparam integer READY_CYCLES  = 300;
    localparam integer SNAPSHOT_LEAD = 30;
    localparam integer REQUEST_GAP   = 12;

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

    // Collect readback words
    integer    words_seen = 0;
    integer    response_edge = 0;
    reg        response_done = 1'b0;
    reg [63:0] status_words [0:3];

    always @(posedge clk) begin
        if (m_axis_tvalid && m_axis_tuser[0]) begin
            if (words_seen < 4) begin
                status_words[words_seen] = m_axis_tdata;
            end
            words_seen = words_seen + 1;
            if (m_axis_tuser[1]) begin
                response_done = 1'b1;
                response_edge = edge_count + 1;
            end
        end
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

    task send_snapshot;
        integer   index;
        reg [7:0] sample;
        begin
            for (index = 0; index < 4; index = index + 1) begin
                sample = 8'h11 * (index + 1);
                beat(1'b1, index == 3, KIND_SNAPSHOT, {16{sample}});
            end
        end
    endtask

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
    // offsets 0 to 6 cannot be placed.
    reg  [63:0]  command_word;
    reg  [255:0] command_name;
    integer      errors = 0;
    integer      cases = 0;
    integer      start_last;
    integer      snapshot_first;
    integer      command_last;
    integer      request_last;

    task run_case;
        input integer offset;
        begin
            cases = cases + 1;
            if (offset >= 0 && offset <= 6) begin
                $display("pass_window: %0s offset %0d not placeable", command_name, offset);
            end else begin
                reset_block;
                words_seen    = 0;
                response_done = 1'b0;

                // Start calibration that runs until stopped
                send_control(KIND_COMMAND, START_CALIBRATION);
                start_last = driven_edge;

                // Place the snapshot and the command
                if (offset < 0) begin
                    idle_until(start_last + SNAPSHOT_LEAD + offset - 3);
                    send_control(KIND_COMMAND, command_word);
                    command_last = driven_edge;
                    idle_until(start_last + SNAPSHOT_LEAD);
                    send_snapshot;
                    snapshot_first = driven_edge - 3;
                end else begin
                    idle_until(start_last + SNAPSHOT_LEAD);
                    send_snapshot;
                    snapshot_first = driven_edge - 3;
                    idle_until(snapshot_first + offset - 3);
                    send_control(KIND_COMMAND, command_word);
                    command_last = driven_edge;
                end
                if (command_last - snapshot_first != offset) begin
                    $display("pass_window: ERROR %0s offset %0d placed at %0d", command_name, offset,
                             command_last - snapshot_first);
                    errors = errors + 1;
                end

                // Request the status and wait for the response
                idle_until((offset < 0 ? snapshot_first + 3 : command_last) + REQUEST_GAP);
                send_control(KIND_REQUEST, READ_STATUS);
                request_last = driven_edge;
                while (!response_done && edge_count < request_last + SERVE_LIMIT) begin
                    beat(1'b0, 1'b0, KIND_SNAPSHOT, 128'd0);
                end

                if (response_done && words_seen != 4) begin
                    $display("pass_window: ERROR %0s offset %0d gave %0d status words", command_name, offset,
                             words_seen);
                    errors = errors + 1;
                end
                if (response_done) begin
                    $display("pass_window: %0s offset %0d served after %0d cycles, passes %0d, running %0d",
                             command_name, offset, response_edge - request_last, status_words[0][31:0],
                             status_words[2][16]);
                end else begin
                    $display("pass_window: %0s offset %0d locked, pass_active %0d, engine idle %0d, running %0d",
                             command_name, offset, dut.pass_active, dut.engine_idle, dut.calibration_running);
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
