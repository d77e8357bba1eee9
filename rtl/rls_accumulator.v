// RLS product accumulator

module rls_accumulator (
    input  wire               clk,

    // aligner stage controls, with the product
    input  wire signed [44:0] product_re,
    input  wire signed [44:0] product_im,
    input  wire [4:0]         shift,
    input  wire               negate_re,
    input  wire               negate_im,
    input  wire               zero_product,

    // accumulate stage controls
    input  wire               first,
    input  wire signed [57:0] preload_re,
    input  wire signed [57:0] preload_im,

    // round stage controls
    input  wire [1:0]         round_position,
    input  wire [1:0]         saturate_width,

    output wire signed [57:0] sum_re,
    output reg  signed [35:0] result_re,
    output reg  signed [35:0] result_im
);

    // Align: exact left shift into the Q46 accumulator. A negated product is
    // inverted here and completed by the carry into the accumulator adder.
    reg signed [57:0] aligned_re;
    reg signed [57:0] aligned_im;
    reg               carry_re;
    reg               carry_im;

    wire signed [57:0] extended_re = product_re;
    wire signed [57:0] extended_im = product_im;
    wire signed [57:0] shifted_re = extended_re <<< shift;
    wire signed [57:0] shifted_im = extended_im <<< shift;

    always @(posedge clk) begin
        if (zero_product) begin
            aligned_re <= 58'sd0;
            aligned_im <= 58'sd0;
            carry_re <= 1'b0;
            carry_im <= 1'b0;
        end else begin
            aligned_re <= shifted_re ^ {58{negate_re}};
            aligned_im <= shifted_im ^ {58{negate_im}};
            carry_re <= negate_re;
            carry_im <= negate_im;
        end
    end

    // Accumulate
    reg signed [57:0] accumulator_re;
    reg signed [57:0] accumulator_im;

    wire [57:0] base_re = first ? preload_re : accumulator_re;
    wire [57:0] base_im = first ? preload_im : accumulator_im;

    always @(posedge clk) begin
        accumulator_re <= base_re + aligned_re + {57'd0, carry_re};
        accumulator_im <= base_im + aligned_im + {57'd0, carry_im};
    end

    assign sum_re = accumulator_re;

    // Round stage 1: pick the kept bits, the round bit and the saturation
    // flags. The flags are taken before the increment: a kept value at the
    // positive limit that rounds up saturates, and nothing else can overflow.
    reg signed [35:0] kept_re;
    reg signed [35:0] kept_im;
    reg signed [35:0] next_re;
    reg signed [35:0] next_im;
    reg               round_re;
    reg               round_im;
    reg [1:0]         clamp_re;
    reg [1:0]         clamp_im;
    reg [1:0]         width_select;

    function [38:0] round_fields;
        input [57:0] value;
        input [1:0]  position;
        input [1:0]  width;
        reg   [35:0] kept;
        reg          guard;
        reg          sticky;
        reg          round_up;
        reg          high;
        reg          low;
        reg          at_limit;
        begin
            case (position)
                2'd1: begin
                    kept = {{2{value[57]}}, value[57:24]};
                    guard = value[23];
                    sticky = |value[22:0];
                end
                2'd2: begin
                    kept = {{10{value[57]}}, value[57:32]};
                    guard = value[31];
                    sticky = |value[30:0];
                end
                default: begin
                    kept = value[57:22];
                    guard = value[21];
                    sticky = |value[20:0];
                end
            endcase
            round_up = guard & (sticky | kept[0]);
            case (width)
                2'd1: begin
                    high = ~kept[35] & (|kept[34:31]);
                    low = kept[35] & ~(&kept[34:31]);
                    at_limit = ~kept[35] & ~(|kept[34:31]) & (&kept[30:0]);
                end
                2'd2: begin
                    high = ~kept[35] & (|kept[34:15]);
                    low = kept[35] & ~(&kept[34:15]);
                    at_limit = ~kept[35] & ~(|kept[34:15]) & (&kept[14:0]);
                end
                default: begin
                    high = ~kept[35] & (|kept[34:27]);
                    low = kept[35] & ~(&kept[34:27]);
                    at_limit = ~kept[35] & ~(|kept[34:27]) & (&kept[26:0]);
                end
            endcase
            round_fields = {kept, round_up, high | (at_limit & round_up), low};
        end
    endfunction

    wire [38:0] fields_re = round_fields(accumulator_re, round_position, saturate_width);
    wire [38:0] fields_im = round_fields(accumulator_im, round_position, saturate_width);

    always @(posedge clk) begin
        kept_re <= fields_re[38:3];
        next_re <= fields_re[38:3] + 36'd1;
        round_re <= fields_re[2];
        clamp_re <= fields_re[1:0];
        kept_im <= fields_im[38:3];
        next_im <= fields_im[38:3] + 36'd1;
        round_im <= fields_im[2];
        clamp_im <= fields_im[1:0];
        width_select <= saturate_width;
    end

    // Round stage 2: pick the kept value, its successor or a limit
    function [35:0] limit_value;
        input [1:0] width;
        input       negative;
        begin
            case (width)
                2'd1: limit_value = negative ? 36'hF_8000_0000 : 36'h0_7FFF_FFFF;
                2'd2: limit_value = negative ? 36'hF_FFFF_8000 : 36'h0_0000_7FFF;
                default: limit_value = negative ? 36'hF_F800_0000 : 36'h0_07FF_FFFF;
            endcase
        end
    endfunction

    always @(*) begin
        if (clamp_re != 2'd0) begin
            result_re = limit_value(width_select, clamp_re[0]);
        end else begin
            result_re = round_re ? next_re : kept_re;
        end
        if (clamp_im != 2'd0) begin
            result_im = limit_value(width_select, clamp_im[0]);
        end else begin
            result_im = round_im ? next_im : kept_im;
        end
    end

endmodule
