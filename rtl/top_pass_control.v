// Calibration pass control

module top_pass_control (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        snapshot_first,
    input  wire        snapshot_complete,
    input  wire        commit_ride,
    input  wire        readback_pending,
    input  wire        calibration_running,
    input  wire        engine_idle,
    input  wire        commit_request,
    input  wire        pass_done,
    output reg         engine_idle_sampled,
    output reg         pass_active,
    output reg         commit_pending,
    output reg         lone_commit,
    output reg         pass_start,
    output reg  [6:0]  pass_slot,
    output reg  [15:0] pass_cycles,
    output wire        capture_enable,
    output wire [1:0]  capture_beat
);

    // Sample the engine state
    reg running_sampled;

    always @(posedge clk) begin
        running_sampled     <= calibration_running;
        engine_idle_sampled <= engine_idle;
    end

    // Judge the candidate at its first beat
    reg pass_candidate;

    wire pass_begin = snapshot_complete & pass_candidate;

    // Abandon a pass that the engine refuses
    // The engine takes pass_start only while calibration runs and it is idle. A stop or a
    // covariance reset that lands after the candidate was judged makes it refuse, and the
    // pass then ends here, since no pass_done will follow.
    wire pass_refused = pass_start & ~(calibration_running & engine_idle);

    always @(posedge clk) begin
        if (!reset_n) begin
            pass_candidate <= 1'b0;
        end else if (snapshot_first) begin
            pass_candidate <= running_sampled & engine_idle_sampled & ~pass_active & ~readback_pending;
        end
    end

    // Delay the commit request
    // A pass ends on pass_done, when the engine has made its last write and is idle
    // again, and the initialisation on commit_request. The delay line then ends the
    // pass four edges later, on the first edge at which the commit may ride.
    reg [3:0] commit_delay;

    wire commit_arrival = commit_delay[3];

    always @(posedge clk) begin
        if (!reset_n) begin
            commit_delay   <= 4'd0;
            pass_active    <= 1'b0;
            commit_pending <= 1'b0;
            lone_commit    <= 1'b0;
        end else begin
            commit_delay <= {commit_delay[2:0], pass_active ? pass_done : commit_request};
            lone_commit  <= commit_arrival & ~pass_active;
            if (pass_begin) begin
                pass_active <= 1'b1;
            end else if (commit_arrival | pass_refused) begin
                pass_active <= 1'b0;
            end
            if (commit_arrival && pass_active) begin
                commit_pending <= 1'b1;
            end else if (commit_ride) begin
                commit_pending <= 1'b0;
            end
        end
    end

    // Count cycles from the pass snapshot
    // The count stops when the commit rides and then holds last_pass_cycles.
    reg pass_timing;

    always @(posedge clk) begin
        if (!reset_n) begin
            pass_timing <= 1'b0;
            pass_cycles <= 16'd0;
        end else if (pass_begin) begin
            pass_timing <= 1'b1;
            pass_cycles <= 16'd4;
        end else if (commit_ride) begin
            pass_timing <= 1'b0;
        end else if (pass_timing && pass_cycles != 16'hffff) begin
            pass_cycles <= pass_cycles + 16'd1;
        end
    end

    // Issue the slot and pass start
    reg [6:0] pass_count;

    always @(posedge clk) begin
        if (pass_begin) begin
            pass_slot <= pass_count;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            pass_count <= 7'd0;
            pass_start <= 1'b0;
        end else begin
            if (pass_begin) begin
                pass_count <= pass_count + 7'd1;
            end
            pass_start <= pass_active & (pass_cycles == 16'd18);
        end
    end

    // Select the calibration outputs
    assign capture_enable = pass_active & (pass_cycles >= 16'd9) & (pass_cycles <= 16'd12);
    assign capture_beat   = pass_cycles[1:0] + 2'd1;

endmodule
