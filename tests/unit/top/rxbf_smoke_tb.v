// Top smoke test

`timescale 1ns/1ps

module rxbf_smoke_tb;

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

    reg real_engine = 1'b0;

    // Edge count, edge n is the n-th rising edge
    integer edge_now = 0;
    integer errors = 0;

    always @(posedge clk) begin
        edge_now <= edge_now + 1;
    end

    // Expected beams by first-beat edge
    reg  [63:0]  expected_beam   [0:16383];
    reg          expected_valid  [0:16383];
    reg  [127:0] snapshot_beats  [0:16383][0:3];
    reg  [1:0]   snapshot_phase  [0:16383];
    integer      ride_edge [0:63];
    integer      ride_count = 0;
    integer      beams_seen = 0;
    integer      marks_seen = 0;
    integer      pass_start_edge = -1;
    integer      pass_starts = 0;
    integer      lone_commits = 0;
    integer      start_sampled_edge = -1;
    integer      reset_low_edge = -1;
    reg          readback_after_pass = 1'b0;
    integer      readback_last_edge = -1;
    integer      commit_edge = -1;
    integer      index;
    integer      snapshot_first_edge = 0;

    initial begin
        for (index = 0; index < 16384; index = index + 1) begin
            expected_valid[index] = 1'b0;
        end
    end

    // Readback tracking
    integer      readback_start = -1;
    integer      readback_words = 0;
    integer      readback_expected_words = 0;
    integer      readback_next = 0;
    reg  [63:0]  readback_data [0:15];
    reg          readback_done = 1'b0;

    // Output monitor
    always @(posedge clk) begin
        if (dut.lane_commit[0] && dut.lane_valid[0]) begin
            ride_edge[ride_count] = edge_now - 1;
            ride_count = ride_count + 1;
            $display("edge %0d: commit rides on the first beat at edge %0d", edge_now + 1, edge_now - 1);
        end
        if (dut.lane_commit[0] && !dut.lane_valid[0]) begin
            lone_commits = lone_commits + 1;
            $display("edge %0d: lone commit", edge_now + 1);
        end
        if (dut.rls_engine.start_valid) begin
            start_sampled_edge = edge_now + 1;
        end
        if (reset_low_edge >= 0 && edge_now + 1 >= reset_low_edge + 4 && m_axis_tvalid) begin
            $display("ERROR edge %0d: m_axis_tvalid high during reset", edge_now + 1);
            errors = errors + 1;
        end
        if (dut.rls_engine.pass_start) begin
            pass_start_edge = edge_now + 1;
            pass_starts = pass_starts + 1;
            $display("edge %0d: pass_start sampled, slot %0d", edge_now + 1, dut.pass_slot);
        end
        if (dut.commit_request) begin
            commit_edge = edge_now + 1;
            // The engine keeps its own busy tail after the commit, which
            // the top waits for, so only the stand-in gives an exact start.
            if (readback_after_pass && readback_start >= 0 && !readback_done && !real_engine) begin
                readback_next = commit_edge + 4 + 8;
                readback_after_pass = 1'b0;
            end
        end
        if (m_axis_tvalid && !m_axis_tuser[0]) begin
            beams_seen = beams_seen + 1;
            if (!expected_valid[edge_now + 1 - 20]) begin
                $display("ERROR edge %0d: unexpected beam %h", edge_now + 1, m_axis_tdata);
                errors = errors + 1;
            end else begin
                expected_valid[edge_now + 1 - 20] = 1'b0;
                // the engine's band replaces the identity after its first pass
                if (m_axis_tdata !== expected_beam[edge_now + 1 - 20] && !(real_engine && ride_count > 0)) begin
                    $display("ERROR edge %0d: beam %h, expected %h", edge_now + 1, m_axis_tdata,
                             expected_beam[edge_now + 1 - 20]);
                    errors = errors + 1;
                end
            end
            if (m_axis_tuser[1]) begin
                marks_seen = marks_seen + 1;
                if (ride_count == 0 || ride_edge[ride_count - 1] != edge_now + 1 - 20) begin
                    $display("ERROR edge %0d: marked beam without a commit on its first beat", edge_now + 1);
                    errors = errors + 1;
                end
            end
        end
        if (m_axis_tvalid && m_axis_tuser[0]) begin
            if (readback_start < 0 || edge_now + 1 < readback_next) begin
                $display("ERROR edge %0d: readback word out of turn", edge_now + 1);
                errors = errors + 1;
            end
            $display("edge %0d: readback word %0d %h", edge_now + 1, readback_words, m_axis_tdata);
            readback_data[readback_words] = m_axis_tdata;
            readback_words = readback_words + 1;
            readback_next = edge_now + 2;
            if (m_axis_tuser[1] != (readback_words == readback_expected_words)) begin
                $display("ERROR edge %0d: last flag wrong on word %0d", edge_now + 1, readback_words - 1);
                errors = errors + 1;
            end
            if (m_axis_tuser[1]) begin
                readback_done = 1'b1;
                readback_last_edge = edge_now + 1;
            end
        end else if (readback_start >= 0 && !readback_done && !readback_after_pass && edge_now + 1 >= readback_next
                     && !m_axis_tvalid) begin
            $display("ERROR edge %0d: free slot not used for readback word %0d", edge_now + 1, readback_words);
            errors = errors + 1;
        end
    end

    // Stimulus helpers
    // A beat set here is sampled at edge edge_now + 1.
    task drive_beat;
        input [127:0] data;
        input         valid;
        input         last;
        input [1:0]   kind;
        begin
            @(posedge clk);
            #0.1;
            s_axis_tdata  = data;
            s_axis_tvalid = valid;
            s_axis_tlast  = last;
            s_axis_tuser  = kind;
        end
    endtask

    task idle;
        input integer cycles;
        integer count;
        begin
            for (count = 0; count < cycles; count = count + 1) begin
                drive_beat(128'd0, 1'b0, 1'b0, 2'd0);
            end
        end
    endtask

    function [15:0] round_sum;
        input integer value;
        begin
            round_sum = value;
        end
    endfunction

    // Identity band and weights: beam 0 = 2 sum(s), beam 1 = 2j sum(s)
    task send_snapshot;
        integer beat;
        integer lane;
        integer first;
        integer sum_i;
        integer sum_q;
        reg [127:0] data;
        reg signed [7:0] sample_i;
        reg signed [7:0] sample_q;
        begin
            sum_i = 0;
            sum_q = 0;
            first = edge_now + 2;
            snapshot_first_edge = first;
            for (beat = 0; beat < 4; beat = beat + 1) begin
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    data[16 * lane +: 16] = $random;
                    sample_i = data[16 * lane +: 8];
                    sample_q = data[16 * lane + 8 +: 8];
                    sum_i = sum_i + sample_i;
                    sum_q = sum_q + sample_q;
                end
                snapshot_beats[first][beat] = data;
                drive_beat(data, 1'b1, beat == 3, 2'd0);
            end
            expected_beam[first]  = {round_sum(2 * sum_i), round_sum(-2 * sum_q), round_sum(2 * sum_q), round_sum(2 * sum_i)};
            expected_valid[first] = 1'b1;
        end
    endtask

    task send_control;
        input [1:0]  kind;
        input [63:0] word;
        integer beat;
        begin
            for (beat = 0; beat < 4; beat = beat + 1) begin
                drive_beat({8{word[16 * beat +: 16]}}, 1'b1, beat == 3, kind);
            end
        end
    endtask

    task send_weights;
        integer beat;
        reg [47:0] word;
        begin
            word = {12'd1024, 12'd0, 12'd0, 12'd1024};
            for (beat = 0; beat < 12; beat = beat + 1) begin
                drive_beat({8{word[16 * (beat % 3) +: 16]}}, 1'b1, beat == 11, 2'd1);
            end
        end
    endtask

    task request_readback;
        input [63:0]  word;
        input integer words;
        begin
            readback_words          = 0;
            readback_done           = 1'b0;
            readback_expected_words = words;
            send_control(2'd3, word);
            readback_start = edge_now + 1;
            readback_next  = edge_now + 1 + 12;
        end
    endtask

    task wait_readback;
        integer timeout;
        begin
            timeout = 0;
            while (!readback_done && timeout < 8000) begin
                idle(1);
                timeout = timeout + 1;
            end
            if (!readback_done) begin
                $display("ERROR: readback not finished");
                errors = errors + 1;
            end
            readback_start = -1;
            idle(2);
        end
    endtask

    // Test sequence
    integer reset_high_edge;
    integer tone_edge;
    integer start_edge;
    integer run;
    integer word;
    integer element;
    integer pass_snapshot;
    reg [63:0] status0;
    reg [63:0] status1;
    reg signed [10:0] expected_i;
    reg signed [10:0] expected_q;
    reg signed [9:0]  reference_i;
    reg signed [9:0]  reference_q;
    reg signed [7:0]  sample_i;
    reg signed [7:0]  sample_q;
    reg [21:0] error_word;
    integer accepted;

    initial begin
        real_engine = $test$plusargs("real_engine");
        idle(12);
        @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        reset_high_edge = edge_now + 1;
        $display("rst_n sampled high at edge %0d", reset_high_edge);

        // Snapshot ending just before the ready time is dropped, weights
        // starting exactly at the ready time are taken
        idle(reset_high_edge + 296 - edge_now - 2);
        send_snapshot;
        expected_valid[snapshot_first_edge] = 1'b0;
        $display("snapshot before ready at edge %0d", snapshot_first_edge);

        $display("sending weights at edge %0d", edge_now + 2);
        send_weights;
        accepted = 0;
        for (run = 0; run < 20; run = run + 1) begin
            send_snapshot;
            accepted = accepted + 1;
            if (run % 5 == 4) begin
                idle(run % 3);
            end
        end
        idle(30);
        $display("beams %0d of %0d", beams_seen, accepted);

        // Status readback with no pass running
        request_readback(64'h0000_0000_0000_0003, 4);
        for (run = 0; run < 8; run = run + 1) begin
            send_snapshot;
            accepted = accepted + 1;
        end
        wait_readback;
        status0 = readback_data[0];
        status1 = readback_data[1];
        $display("status accepted %0d passes %0d discarded %0d malformed %0d",
                 status0[63:32], status0[31:0], status1[15:0], status1[31:16]);
        if (status0[63:32] != 20) begin
            $display("ERROR: accepted_snapshots %0d, expected 20", status0[63:32]);
            errors = errors + 1;
        end

        // Malformed traffic
        drive_beat(128'd0, 1'b1, 1'b0, 2'd0);
        drive_beat(128'd0, 1'b1, 1'b0, 2'd0);
        idle(1);
        drive_beat(128'd0, 1'b1, 1'b0, 2'd0);
        drive_beat(128'd0, 1'b1, 1'b1, 2'd0);
        send_control(2'd2, 64'h0000_0000_0000_0009);
        idle(4);

        // Tone and calibration start
        send_control(2'd2, 64'h0000_0123_0300_0001);
        tone_edge = edge_now + 1;
        idle(3);
        send_control(2'd2, 64'h0000_0000_0001_0003);
        start_edge = edge_now + 1;
        idle(1);
        if (lone_commits != 1) begin
            $display("ERROR: %0d lone commits after reset", lone_commits);
            errors = errors + 1;
        end
        pass_snapshot = -1;
        for (run = 0; run < 60; run = run + 1) begin
            send_snapshot;
            if (pass_snapshot < 0 && snapshot_first_edge >= start_edge + 5) begin
                pass_snapshot = snapshot_first_edge;
                snapshot_phase[pass_snapshot] = ((pass_snapshot - tone_edge - 1) / 4) % 4;
            end
        end
        run = 0;
        while (ride_count == 0 && run < 1000) begin
            send_snapshot;
            run = run + 1;
        end
        idle(30);
        if (start_sampled_edge != start_edge + 4) begin
            $display("ERROR: start_valid sampled at edge %0d, expected %0d", start_sampled_edge, start_edge + 4);
            errors = errors + 1;
        end
        if (pass_start_edge != pass_snapshot + 20) begin
            $display("ERROR: pass_start at edge %0d, expected %0d", pass_start_edge, pass_snapshot + 20);
            errors = errors + 1;
        end
        if (ride_count < 1) begin
            $display("ERROR: pass commit did not ride");
            errors = errors + 1;
        end else if (ride_edge[ride_count - 1] < commit_edge + 4 || ride_edge[ride_count - 1] > commit_edge + 8) begin
            $display("ERROR: commit sampled at %0d rode at %0d", commit_edge, ride_edge[ride_count - 1]);
            errors = errors + 1;
        end
        if (marks_seen != 1) begin
            $display("ERROR: %0d marked beams", marks_seen);
            errors = errors + 1;
        end

        // Snapshot slot 0
        request_readback(64'h0000_0000_0000_0001, 8);
        wait_readback;
        for (word = 0; word < 8; word = word + 1) begin
            if (readback_data[word] !== snapshot_beats[pass_snapshot][word / 2][64 * (word % 2) +: 64]) begin
                $display("ERROR: snapshot word %0d %h, expected %h", word, readback_data[word],
                         snapshot_beats[pass_snapshot][word / 2][64 * (word % 2) +: 64]);
                errors = errors + 1;
            end
        end

        // Errors of the pass, A = 511 + j 291 after saturation
        request_readback(64'h0000_0000_0000_0002, 16);
        for (run = 0; run < 6; run = run + 1) begin
            send_snapshot;
        end
        wait_readback;
        for (element = 0; element < 32; element = element + 1) begin
            case (snapshot_phase[pass_snapshot])
                2'd0: begin reference_i = 10'sd511;  reference_q = 10'sd291;  end
                2'd1: begin reference_i = -10'sd291; reference_q = 10'sd511;  end
                2'd2: begin reference_i = -10'sd511; reference_q = -10'sd291; end
                default: begin reference_i = 10'sd291; reference_q = -10'sd511; end
            endcase
            sample_i   = snapshot_beats[pass_snapshot][element % 4][16 * (element / 4) +: 8];
            sample_q   = snapshot_beats[pass_snapshot][element % 4][16 * (element / 4) + 8 +: 8];
            expected_i = reference_i - 2 * sample_i;
            expected_q = reference_q - 2 * sample_q;
            error_word = readback_data[element / 2][32 * (element % 2) +: 22];
            if (error_word !== {expected_q, expected_i}) begin
                $display("ERROR: error %0d is %h, expected %h", element, error_word, {expected_q, expected_i});
                errors = errors + 1;
            end
        end

        // Coefficient row 5
        request_readback(64'h0000_0000_0000_0500, 5);
        wait_readback;
        for (word = 0; word < 5 && !real_engine; word = word + 1) begin
            if (readback_data[word] !== {32'd0, 8'h5a, 5'd5, word[2:0], 8'ha5, 5'd5, word[2:0]}) begin
                $display("ERROR: coefficient word %0d %h", word, readback_data[word]);
                errors = errors + 1;
            end
        end

        // Readback during a pass waits for its end and holds off the next pass
        send_control(2'd2, 64'h0000_0000_0000_0003);
        pass_starts = 0;
        while (pass_starts == 0) begin
            send_snapshot;
        end
        for (run = 0; run < 5; run = run + 1) begin
            send_snapshot;
        end
        readback_after_pass = 1'b1;
        request_readback(64'h0000_0000_0000_0003, 4);
        for (run = 0; run < 3; run = run + 1) begin
            send_snapshot;
        end
        send_control(2'd3, 64'h0000_0000_0000_0002);
        while (!readback_done) begin
            send_snapshot;
        end
        readback_start      = -1;
        readback_after_pass = 1'b0;
        run = pass_starts;
        while (pass_starts == run) begin
            send_snapshot;
        end
        $display("response ended at edge %0d, next pass snapshot at edge %0d", readback_last_edge, pass_start_edge - 20);
        if (pass_start_edge - 20 <= readback_last_edge || pass_start_edge - 20 > readback_last_edge + 4) begin
            $display("ERROR: pass snapshot at edge %0d after a response ending at edge %0d",
                     pass_start_edge - 20, readback_last_edge);
            errors = errors + 1;
        end
        send_control(2'd2, 64'h0000_0000_0000_0004);
        run = 0;
        while (ride_count < pass_starts + 1 && run < 2000) begin
            send_snapshot;
            run = run + 1;
        end
        idle(200);

        // Status after the malformed traffic
        request_readback(64'h0000_0000_0000_0003, 4);
        wait_readback;
        status1 = readback_data[1];
        if (status1[15:0] != 1 || status1[31:16] != 2) begin
            $display("ERROR: discarded %0d malformed %0d, expected 1 and 2", status1[15:0], status1[31:16]);
            errors = errors + 1;
        end
        $display("passes %0d", pass_starts + 1);
        if (readback_data[0][31:0] != pass_starts + 1 || (!real_engine && readback_data[1][47:32] != pass_starts + 1)) begin
            $display("ERROR: passes %0d quiet rows %0d", readback_data[0][31:0], readback_data[1][47:32]);
            errors = errors + 1;
        end
        $display("last_pass_cycles %0d", readback_data[3][15:0]);

        // Reset during traffic, then ready again 300 cycles later
        for (run = 0; run < 4; run = run + 1) begin
            send_snapshot;
        end
        @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        reset_low_edge = edge_now + 1;
        for (index = reset_low_edge - 19; index < reset_low_edge + 4; index = index + 1) begin
            expected_valid[index] = 1'b0;
        end
        idle(9);
        @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        reset_high_edge = edge_now + 1;
        idle(4);
        reset_low_edge = -1;
        lone_commits = 0;
        idle(reset_high_edge + 296 - edge_now - 2);
        send_snapshot;
        expected_valid[snapshot_first_edge] = 1'b0;
        send_weights;
        for (run = 0; run < 10; run = run + 1) begin
            send_snapshot;
        end
        if (lone_commits != 1) begin
            $display("ERROR: %0d lone commits after the second reset", lone_commits);
            errors = errors + 1;
        end

        idle(30);
        for (index = 0; index < 16384; index = index + 1) begin
            if (expected_valid[index] && index > reset_high_edge + 300) begin
                $display("ERROR: no beam for snapshot at edge %0d", index);
                errors = errors + 1;
                expected_valid[index] = 1'b0;
            end
        end
        $display("beams %0d, marked %0d", beams_seen, marks_seen);
        if (errors == 0) begin
            $display("SMOKE PASS");
        end else begin
            $display("SMOKE FAIL, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("SMOKE FAIL, watchdog");
        $finish;
    end

endmodule
