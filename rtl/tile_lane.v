// Tile lane tracker and snapshot capture

module tile_lane (
    input  wire        clk,
    input  wire        reset,
    input  wire [15:0] lane_data,
    input  wire        lane_valid,
    input  wire [1:0]  lane_kind,
    input  wire        lane_last,
    input  wire [19:0] reference,
    output reg  [47:0] early_samples,
    output reg  [63:0] held_samples,
    output reg  [19:0] reference_cal,
    output reg  [31:0] halo_west_out,
    output reg  [31:0] halo_east_out,
    output wire        snapshot_done,
    output reg  [8:0]  done_delay,
    output wire [11:0] weight_write,
    output wire        weight_good,
    output wire        weight_bad
);

    // Packet tracker
    reg       packet_open;
    reg [1:0] packet_kind;
    reg [3:0] beat_index;
    reg       packet_broken;

    wire       beat_first    = lane_valid & ~packet_open;
    wire [3:0] beat_number   = beat_first ? 4'd0 : beat_index;
    wire       kind_mismatch = ~beat_first & (lane_kind != packet_kind);

    always @(posedge clk) begin
        if (reset) begin
            packet_open   <= 1'b0;
            packet_kind   <= 2'd0;
            beat_index    <= 4'd0;
            packet_broken <= 1'b0;
        end else if (lane_valid) begin
            packet_open <= ~lane_last;
            if (beat_first) begin
                packet_kind   <= lane_kind;
                beat_index    <= 4'd1;
                packet_broken <= 1'b0;
            end else begin
                if (beat_index != 4'd15)
                    beat_index <= beat_index + 4'd1;
                packet_broken <= packet_broken | kind_mismatch;
            end
        end
    end

    // Snapshot candidate
    reg       snapshot_live;
    reg [1:0] snapshot_next;

    wire snapshot_start  = beat_first & (lane_kind == 2'd0) & ~lane_last;
    wire snapshot_follow = lane_valid & (lane_kind == 2'd0);

    assign snapshot_done = snapshot_live & (snapshot_next == 2'd3) & snapshot_follow & lane_last;

    always @(posedge clk) begin
        if (reset) begin
            snapshot_live <= 1'b0;
            snapshot_next <= 2'd0;
        end else if (snapshot_live) begin
            if (snapshot_follow & ~lane_last & (snapshot_next != 2'd3))
                snapshot_next <= snapshot_next + 2'd1;
            else
                snapshot_live <= 1'b0;
        end else if (snapshot_start) begin
            snapshot_live <= 1'b1;
            snapshot_next <= 2'd1;
        end
    end

    // Completed snapshot pulse train
    always @(posedge clk) begin
        if (reset)
            done_delay <= 9'd0;
        else
            done_delay <= {done_delay[7:0], snapshot_done};
    end

    // Capture beats and halo words
    wire at_beat1 = snapshot_live & (snapshot_next == 2'd1);
    wire at_beat2 = snapshot_live & (snapshot_next == 2'd2);
    wire at_beat3 = snapshot_live & (snapshot_next == 2'd3);

    reg [19:0] reference_first;
    reg [19:0] reference_held;

    always @(posedge clk) begin
        if (beat_first) begin
            early_samples[15:0] <= lane_data;
            reference_first     <= reference;
        end
        if (at_beat1) begin
            early_samples[31:16] <= lane_data;
            halo_west_out        <= {lane_data, early_samples[15:0]};
        end
        if (at_beat2)
            early_samples[47:32] <= lane_data;
        if (at_beat3) begin
            held_samples   <= {lane_data, early_samples};
            reference_held <= reference_first;
            halo_east_out  <= {lane_data, early_samples[47:32]};
        end
        if (done_delay[1])
            reference_cal <= reference_held;
    end

    // Weight packet beats
    wire weight_beat = lane_valid & (beat_first ? (lane_kind == 2'd1) : (packet_kind == 2'd1));

    genvar half_word;
    generate
        for (half_word = 0; half_word < 12; half_word = half_word + 1) begin : write_strobe
            assign weight_write[half_word] = weight_beat & (beat_number == half_word);
        end
    endgenerate

    assign weight_good = weight_beat & lane_last & (beat_number == 4'd11)
                         & ~packet_broken & ~kind_mismatch;
    assign weight_bad  = weight_beat & ~weight_good
                         & (lane_last | kind_mismatch | (beat_number >= 4'd11));

endmodule
