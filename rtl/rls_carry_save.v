// RLS carry-save reduction level

module rls_carry_save #(
    parameter ROWS = 3,
    parameter WIDTH = 46
) (
    input  wire [ROWS*WIDTH-1:0]                     rows_in,
    output wire [(2*(ROWS/3)+ROWS%3)*WIDTH-1:0]      rows_out
);

    localparam GROUPS = ROWS / 3;
    localparam REST = ROWS % 3;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : full_adders
            wire [WIDTH-1:0] first = rows_in[(3 * group) * WIDTH +: WIDTH];
            wire [WIDTH-1:0] second = rows_in[(3 * group + 1) * WIDTH +: WIDTH];
            wire [WIDTH-1:0] third = rows_in[(3 * group + 2) * WIDTH +: WIDTH];
            wire [WIDTH-1:0] majority = (first & second) | (first & third) | (second & third);
            assign rows_out[(2 * group) * WIDTH +: WIDTH] = first ^ second ^ third;
            assign rows_out[(2 * group + 1) * WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
        end
        if (REST != 0) begin : pass_through
            assign rows_out[(2 * GROUPS) * WIDTH +: REST * WIDTH] = rows_in[(3 * GROUPS) * WIDTH +: REST * WIDTH];
        end
    endgenerate

endmodule
