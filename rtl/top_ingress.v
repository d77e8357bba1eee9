// Ingress control pins and packet tracker

module top_ingress (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       s_axis_tvalid,
    input  wire       s_axis_tlast,
    input  wire [1:0] s_axis_tuser,
    input  wire       commit_pending,
    input  wire       lone_commit,
    output wire       beat_valid,
    output wire [1:0] beat_kind,
    output wire       beat_last,
    output wire       beat_commit,
    output wire [3:0] beat_index,
    output wire [1:0] packet_kind,
    output wire       packet_end,
    output wire       packet_well_formed,
    output wire       snapshot_first,
    output wire       snapshot_complete,
    output wire       snapshot_marked,
    output wire       snapshot_discarded,
    output wire       commit_ride
);

    localparam [1:0] KIND_SNAPSHOT = 2'd0;
    localparam [1:0] KIND_WEIGHTS  = 2'd1;
    localparam [8:0] READY_CYCLES  = 9'd300;

    // Register the control pins
    reg       pin_valid;
    reg       pin_last;
    reg [1:0] pin_kind;

    always @(posedge clk) begin
        pin_last <= s_axis_tlast;
        pin_kind <= s_axis_tuser;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= s_axis_tvalid;
        end
    end

    // Count to the ready time
    // The counter leaves reset two edges after rst_n is first sampled high
    // and a beat is judged one cycle after its edge, so the flag is raised
    // three counts early.
    reg [8:0] ready_count;
    reg       ready;

    always @(posedge clk) begin
        if (!reset_n) begin
            ready_count <= 9'd0;
            ready       <= 1'b0;
        end else if (!ready) begin
            ready_count <= ready_count + 9'd1;
            if (ready_count == READY_CYCLES - 9'd3) begin
                ready <= 1'b1;
            end
        end
    end

    // Track packet boundaries
    reg       in_packet;
    reg       packet_accepted;
    reg [1:0] open_kind;
    reg [3:0] beat_count;
    reg       packet_bad;

    wire       first_beat   = pin_valid & ~in_packet;
    wire       accepted     = first_beat ? ready : packet_accepted;
    wire [3:0] last_index   = (packet_kind == KIND_WEIGHTS) ? 4'd11 : 4'd3;
    wire       kind_changed = ~first_beat & (pin_kind != open_kind);
    wire       overrun      = beat_index > last_index;
    wire       beat_bad     = (packet_bad & ~first_beat) | kind_changed | overrun;
    wire       snapshot_gap = in_packet & ~pin_valid & (open_kind == KIND_SNAPSHOT);

    assign packet_kind = first_beat ? pin_kind : open_kind;
    assign beat_index  = first_beat ? 4'd0 : beat_count;

    always @(posedge clk) begin
        if (pin_valid) begin
            open_kind  <= packet_kind;
            beat_count <= (beat_index == 4'd15) ? 4'd15 : beat_index + 4'd1;
            packet_bad <= beat_bad;
        end else if (snapshot_gap) begin
            packet_bad <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            in_packet       <= 1'b0;
            packet_accepted <= 1'b0;
        end else if (pin_valid) begin
            in_packet       <= ~pin_last;
            packet_accepted <= accepted;
        end
    end

    // Flag beats and packet ends
    assign beat_valid         = pin_valid & accepted;
    assign beat_kind          = pin_kind;
    assign beat_last          = pin_last;
    assign packet_end         = beat_valid & pin_last;
    assign packet_well_formed = ~beat_bad & (beat_index == last_index);

    wire is_snapshot = packet_kind == KIND_SNAPSHOT;

    assign snapshot_first     = beat_valid & first_beat & is_snapshot;
    assign snapshot_complete  = packet_end & packet_well_formed & is_snapshot;
    assign snapshot_discarded = packet_end & ~packet_well_formed & is_snapshot;

    // Attach a pending commit
    assign commit_ride = snapshot_first & commit_pending;
    assign beat_commit = commit_ride | lone_commit;

    // Mark the first complete snapshot
    reg mark_pending;

    always @(posedge clk) begin
        if (!reset_n) begin
            mark_pending <= 1'b0;
        end else if (commit_ride) begin
            mark_pending <= 1'b1;
        end else if (snapshot_complete) begin
            mark_pending <= 1'b0;
        end
    end

    assign snapshot_marked = snapshot_complete & mark_pending;

endmodule
