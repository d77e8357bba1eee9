// Round half to even and saturate

module tile_round #(
    parameter integer IN_WIDTH  = 24,
    parameter integer SHIFT     = 9,
    parameter integer OUT_WIDTH = 10
) (
    input  wire signed [IN_WIDTH-1:0]  value,
    output wire signed [OUT_WIDTH-1:0] result
);

    localparam integer WIDE = IN_WIDTH - SHIFT + 1;

    // Round
    wire signed [WIDE-2:0] floor_part = value[IN_WIDTH-1:SHIFT];
    wire                   half       = value[SHIFT-1];
    wire                   sticky     = |value[SHIFT-2:0];
    wire                   round_up   = half & (sticky | floor_part[0]);
    wire signed [WIDE-1:0] increment  = {{(WIDE-1){1'b0}}, round_up};
    wire signed [WIDE-1:0] rounded    = floor_part + increment;

    // Saturate
    wire [WIDE-OUT_WIDTH:0] top_bits = rounded[WIDE-1:OUT_WIDTH-1];
    wire                    fits     = &top_bits | ~|top_bits;

    assign result = fits ? rounded[OUT_WIDTH-1:0]
                         : {rounded[WIDE-1], {(OUT_WIDTH-1){~rounded[WIDE-1]}}};

endmodule
