// Lane pin register and feeder

module top_lane_feeder (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        synchronised_reset_n,
    input  wire [15:0] lane_pins,
    input  wire        beat_valid,
    input  wire [1:0]  beat_kind,
    input  wire        beat_last,
    input  wire        beat_commit,
    input  wire [19:0] reference,
    output reg  [15:0] pin_data,
    output reg  [15:0] lane_data,
    output reg         lane_valid,
    output reg  [1:0]  lane_kind,
    output reg         lane_last,
    output reg         lane_commit,
    output reg  [19:0] cal_reference,
    output reg         tile_reset_n
);

    // Register the lane pins
    always @(posedge clk) begin
        pin_data <= lane_pins;
    end

    // Feed the tile
    // Each lane keeps its own copy of the broadcast and the tile reset: the keep
    // attribute stops synthesis from merging the eight copies into one register.
    (* keep *)
    always @(posedge clk) begin
        lane_data     <= pin_data;
        lane_kind     <= beat_kind;
        lane_last     <= beat_last;
        cal_reference <= reference;
        tile_reset_n  <= synchronised_reset_n;
    end

    (* keep *)
    always @(posedge clk) begin
        if (!reset_n) begin
            lane_valid  <= 1'b0;
            lane_commit <= 1'b0;
        end else begin
            lane_valid  <= beat_valid;
            lane_commit <= beat_commit;
        end
    end

endmodule
