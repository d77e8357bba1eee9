// RLS complex multiplier

module rls_multiplier (
    input  wire               clk,
    input  wire signed [27:0] a_re,
    input  wire signed [27:0] a_im,
    input  wire signed [15:0] b_re,
    input  wire signed [15:0] b_im,
    output reg  signed [44:0] product_re,
    output reg  signed [44:0] product_im
);

    localparam WIDTH = 46;

    // Partial products, one row per bit of b. The sign bit of b weighs -2^15,
    // and the subtracted product a_im b_im is added inverted, so each inverted
    // row adds one in the constant row (16 for the real part, 2 for the imaginary).
    wire [WIDTH-1:0] extended_a_re = {{18{a_re[27]}}, a_re};
    wire [WIDTH-1:0] extended_a_im = {{18{a_im[27]}}, a_im};
    wire [33*WIDTH-1:0] real_rows;
    wire [33*WIDTH-1:0] imaginary_rows;

    genvar position;
    generate
        for (position = 0; position < 16; position = position + 1) begin : partial_products
            wire [WIDTH-1:0] re_re = (extended_a_re & {WIDTH{b_re[position]}}) << position;
            wire [WIDTH-1:0] im_im = (extended_a_im & {WIDTH{b_im[position]}}) << position;
            wire [WIDTH-1:0] re_im = (extended_a_re & {WIDTH{b_im[position]}}) << position;
            wire [WIDTH-1:0] im_re = (extended_a_im & {WIDTH{b_re[position]}}) << position;
            if (position == 15) begin : sign_row
                assign real_rows[(2 * position) * WIDTH +: WIDTH] = ~re_re;
                assign real_rows[(2 * position + 1) * WIDTH +: WIDTH] = im_im;
                assign imaginary_rows[(2 * position) * WIDTH +: WIDTH] = ~re_im;
                assign imaginary_rows[(2 * position + 1) * WIDTH +: WIDTH] = ~im_re;
            end else begin : magnitude_row
                assign real_rows[(2 * position) * WIDTH +: WIDTH] = re_re;
                assign real_rows[(2 * position + 1) * WIDTH +: WIDTH] = ~im_im;
                assign imaginary_rows[(2 * position) * WIDTH +: WIDTH] = re_im;
                assign imaginary_rows[(2 * position + 1) * WIDTH +: WIDTH] = im_re;
            end
        end
    endgenerate

    assign real_rows[32 * WIDTH +: WIDTH] = 46'd16;
    assign imaginary_rows[32 * WIDTH +: WIDTH] = 46'd2;

    // Stage 1: four carry-save levels, 33 rows to 7
    wire [22*WIDTH-1:0] real_level1;
    wire [15*WIDTH-1:0] real_level2;
    wire [10*WIDTH-1:0] real_level3;
    wire [7*WIDTH-1:0]  real_level4;
    wire [22*WIDTH-1:0] imaginary_level1;
    wire [15*WIDTH-1:0] imaginary_level2;
    wire [10*WIDTH-1:0] imaginary_level3;
    wire [7*WIDTH-1:0]  imaginary_level4;

    rls_carry_save #(.ROWS(33), .WIDTH(WIDTH)) real_reduce1 (.rows_in(real_rows), .rows_out(real_level1));
    rls_carry_save #(.ROWS(22), .WIDTH(WIDTH)) real_reduce2 (.rows_in(real_level1), .rows_out(real_level2));
    rls_carry_save #(.ROWS(15), .WIDTH(WIDTH)) real_reduce3 (.rows_in(real_level2), .rows_out(real_level3));
    rls_carry_save #(.ROWS(10), .WIDTH(WIDTH)) real_reduce4 (.rows_in(real_level3), .rows_out(real_level4));
    rls_carry_save #(.ROWS(33), .WIDTH(WIDTH)) imaginary_reduce1 (.rows_in(imaginary_rows), .rows_out(imaginary_level1));
    rls_carry_save #(.ROWS(22), .WIDTH(WIDTH)) imaginary_reduce2 (.rows_in(imaginary_level1), .rows_out(imaginary_level2));
    rls_carry_save #(.ROWS(15), .WIDTH(WIDTH)) imaginary_reduce3 (.rows_in(imaginary_level2), .rows_out(imaginary_level3));
    rls_carry_save #(.ROWS(10), .WIDTH(WIDTH)) imaginary_reduce4 (.rows_in(imaginary_level3), .rows_out(imaginary_level4));

    reg [7*WIDTH-1:0] real_seven;
    reg [7*WIDTH-1:0] imaginary_seven;

    always @(posedge clk) begin
        real_seven <= real_level4;
        imaginary_seven <= imaginary_level4;
    end

    // Stage 2: four carry-save levels, 7 rows to 2
    wire [5*WIDTH-1:0] real_level5;
    wire [4*WIDTH-1:0] real_level6;
    wire [3*WIDTH-1:0] real_level7;
    wire [2*WIDTH-1:0] real_level8;
    wire [5*WIDTH-1:0] imaginary_level5;
    wire [4*WIDTH-1:0] imaginary_level6;
    wire [3*WIDTH-1:0] imaginary_level7;
    wire [2*WIDTH-1:0] imaginary_level8;

    rls_carry_save #(.ROWS(7), .WIDTH(WIDTH)) real_reduce5 (.rows_in(real_seven), .rows_out(real_level5));
    rls_carry_save #(.ROWS(5), .WIDTH(WIDTH)) real_reduce6 (.rows_in(real_level5), .rows_out(real_level6));
    rls_carry_save #(.ROWS(4), .WIDTH(WIDTH)) real_reduce7 (.rows_in(real_level6), .rows_out(real_level7));
    rls_carry_save #(.ROWS(3), .WIDTH(WIDTH)) real_reduce8 (.rows_in(real_level7), .rows_out(real_level8));
    rls_carry_save #(.ROWS(7), .WIDTH(WIDTH)) imaginary_reduce5 (.rows_in(imaginary_seven), .rows_out(imaginary_level5));
    rls_carry_save #(.ROWS(5), .WIDTH(WIDTH)) imaginary_reduce6 (.rows_in(imaginary_level5), .rows_out(imaginary_level6));
    rls_carry_save #(.ROWS(4), .WIDTH(WIDTH)) imaginary_reduce7 (.rows_in(imaginary_level6), .rows_out(imaginary_level7));
    rls_carry_save #(.ROWS(3), .WIDTH(WIDTH)) imaginary_reduce8 (.rows_in(imaginary_level7), .rows_out(imaginary_level8));

    reg [2*WIDTH-1:0] real_pair;
    reg [2*WIDTH-1:0] imaginary_pair;

    always @(posedge clk) begin
        real_pair <= real_level8;
        imaginary_pair <= imaginary_level8;
    end

    // Stages 3 and 4: carry-propagate adders, split at bit 23 with the carry
    // registered between the halves
    localparam LOW = 23;
    localparam HIGH = 45 - LOW;

    reg [LOW-1:0]  real_low;
    reg [LOW-1:0]  imaginary_low;
    reg            real_carry;
    reg            imaginary_carry;
    reg [HIGH-1:0] real_high_first;
    reg [HIGH-1:0] real_high_second;
    reg [HIGH-1:0] imaginary_high_first;
    reg [HIGH-1:0] imaginary_high_second;

    always @(posedge clk) begin
        {real_carry, real_low} <= {1'b0, real_pair[LOW-1:0]} + {1'b0, real_pair[WIDTH +: LOW]};
        {imaginary_carry, imaginary_low} <= {1'b0, imaginary_pair[LOW-1:0]} + {1'b0, imaginary_pair[WIDTH +: LOW]};
        real_high_first <= real_pair[LOW +: HIGH];
        real_high_second <= real_pair[WIDTH + LOW +: HIGH];
        imaginary_high_first <= imaginary_pair[LOW +: HIGH];
        imaginary_high_second <= imaginary_pair[WIDTH + LOW +: HIGH];
    end

    reg [44:0] delayed_re;
    reg [44:0] delayed_im;

    always @(posedge clk) begin
        delayed_re <= {real_high_first + real_high_second + {{(HIGH-1){1'b0}}, real_carry}, real_low};
        delayed_im <= {imaginary_high_first + imaginary_high_second + {{(HIGH-1){1'b0}}, imaginary_carry}, imaginary_low};
    end

    // Stage 5: a register that leaves room for the wires to the accumulator
    always @(posedge clk) begin
        product_re <= delayed_re;
        product_im <= delayed_im;
    end

endmodule
