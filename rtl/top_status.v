// Status counters

module top_status (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        clear_status,
    input  wire        snapshot_complete,
    input  wire        snapshot_discarded,
    input  wire        malformed_packet,
    input  wire        pass_done,
    input  wire        row_quiet_skip,
    input  wire        row_denominator_reset,
    input  wire        row_bound_hold,
    input  wire        calibration_running,
    input  wire        commit_ride,
    input  wire [15:0] pass_cycles,
    input  wire        status_load,
    input  wire [1:0]  status_select,
    output reg  [63:0] status_word
);

    wire [31:0] passes_completed;
    wire [31:0] accepted_snapshots;
    reg [15:0] discarded_snapshots;
    reg [15:0] malformed_packets;
    reg [15:0] quiet_rows;
    reg [15:0] reset_rows;
    reg [15:0] held_rows;
    reg [15:0] last_pass_cycles;

    function [15:0] saturating_increment;
        input [15:0] count;
        input        event_seen;
        begin
            if (event_seen && count != 16'hffff) begin
                saturating_increment = count + 16'd1;
            end else begin
                saturating_increment = count;
            end
        end
    endfunction

    // Register the events
    reg snapshot_complete_seen;
    reg snapshot_discarded_seen;
    reg malformed_packet_seen;
    reg pass_done_seen;
    reg row_quiet_skip_seen;
    reg row_denominator_reset_seen;
    reg row_bound_hold_seen;

    always @(posedge clk) begin
        if (!reset_n) begin
            snapshot_complete_seen     <= 1'b0;
            snapshot_discarded_seen    <= 1'b0;
            malformed_packet_seen      <= 1'b0;
            pass_done_seen             <= 1'b0;
            row_quiet_skip_seen        <= 1'b0;
            row_denominator_reset_seen <= 1'b0;
            row_bound_hold_seen        <= 1'b0;
        end else begin
            snapshot_complete_seen     <= snapshot_complete;
            snapshot_discarded_seen    <= snapshot_discarded;
            malformed_packet_seen      <= malformed_packet;
            pass_done_seen             <= pass_done;
            row_quiet_skip_seen        <= row_quiet_skip;
            row_denominator_reset_seen <= row_denominator_reset;
            row_bound_hold_seen        <= row_bound_hold;
        end
    end

    // Count events
    // A clear wins over an event on the same edge, and the event is lost.
    wire clear_counters = ~reset_n | clear_status;

    top_wide_counter passes_counter (
        .clk         (clk),
        .clear       (clear_counters),
        .count_event (pass_done_seen),
        .count       (passes_completed)
    );

    top_wide_counter accepted_counter (
        .clk         (clk),
        .clear       (clear_counters),
        .count_event (snapshot_complete_seen),
        .count       (accepted_snapshots)
    );

    always @(posedge clk) begin
        if (clear_counters) begin
            discarded_snapshots <= 16'd0;
            malformed_packets   <= 16'd0;
            quiet_rows          <= 16'd0;
            reset_rows          <= 16'd0;
            held_rows           <= 16'd0;
            last_pass_cycles    <= 16'd0;
        end else begin
            discarded_snapshots <= saturating_increment(discarded_snapshots, snapshot_discarded_seen);
            malformed_packets   <= saturating_increment(malformed_packets, malformed_packet_seen);
            quiet_rows          <= saturating_increment(quiet_rows, row_quiet_skip_seen);
            reset_rows          <= saturating_increment(reset_rows, row_denominator_reset_seen);
            held_rows           <= saturating_increment(held_rows, row_bound_hold_seen);
            if (commit_ride) begin
                last_pass_cycles <= pass_cycles;
            end
        end
    end

    // Copy counters for a response
    wire shadow_clk;

    clock_gate shadow_gate (
        .clk         (clk),
        .enable      (status_load),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    reg [63:0] shadow_word0;
    reg [63:0] shadow_word1;
    reg [16:0] shadow_word2;
    reg [15:0] shadow_word3;

    always @(posedge shadow_clk) begin
        shadow_word0 <= {accepted_snapshots, passes_completed};
        shadow_word1 <= {reset_rows, quiet_rows, malformed_packets, discarded_snapshots};
        shadow_word2 <= {calibration_running, held_rows};
        shadow_word3 <= last_pass_cycles;
    end

    always @(*) begin
        case (status_select)
            2'd0:    status_word = shadow_word0;
            2'd1:    status_word = shadow_word1;
            2'd2:    status_word = {47'd0, shadow_word2};
            default: status_word = {48'd0, shadow_word3};
        endcase
    end

endmodule
