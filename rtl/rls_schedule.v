// RLS pass schedule decoder

module rls_schedule (
    input  wire [6:0] slot,
    input  wire       front_active,
    input  wire       back_active,
    output reg        valid,
    output reg  [2:0] kind,
    output reg  [2:0] index_i,
    output reg  [2:0] index_j,
    output reg        first,
    output reg        last
);

    localparam KIND_ENERGY = 3'd0;
    localparam KIND_U = 3'd1;
    localparam KIND_DENOMINATOR = 3'd2;
    localparam KIND_GAIN = 3'd3;
    localparam KIND_COEFFICIENT = 3'd4;
    localparam KIND_SCALED_GAIN = 3'd5;
    localparam KIND_P_FORGET = 3'd6;
    localparam KIND_P_OUTER = 3'd7;

    // Upper-triangle pair of each P update step
    function [5:0] pair_taps;
        input [3:0] pair;
        begin
            case (pair)
                4'd0: pair_taps = {3'd0, 3'd0};
                4'd1: pair_taps = {3'd0, 3'd1};
                4'd2: pair_taps = {3'd0, 3'd2};
                4'd3: pair_taps = {3'd0, 3'd3};
                4'd4: pair_taps = {3'd0, 3'd4};
                4'd5: pair_taps = {3'd1, 3'd1};
                4'd6: pair_taps = {3'd1, 3'd2};
                4'd7: pair_taps = {3'd1, 3'd3};
                4'd8: pair_taps = {3'd1, 3'd4};
                4'd9: pair_taps = {3'd2, 3'd2};
                4'd10: pair_taps = {3'd2, 3'd3};
                4'd11: pair_taps = {3'd2, 3'd4};
                4'd12: pair_taps = {3'd3, 3'd3};
                4'd13: pair_taps = {3'd3, 3'd4};
                default: pair_taps = {3'd4, 3'd4};
            endcase
        end
    endfunction

    reg [6:0] offset;
    reg [5:0] taps;

    always @(*) begin
        valid = 1'b0;
        kind = KIND_ENERGY;
        index_i = 3'd0;
        index_j = 3'd0;
        first = 1'b1;
        last = 1'b1;
        offset = 7'd0;
        taps = 6'd0;

        if (slot < 7'd5) begin
            // gain k = u m
            valid = back_active;
            kind = KIND_GAIN;
            index_i = slot[2:0];
        end else if (slot < 7'd10) begin
            // energy x^H x
            valid = front_active;
            kind = KIND_ENERGY;
            offset = slot - 7'd5;
            index_i = offset[2:0];
            index_j = offset[2:0];
            first = (offset == 7'd0);
            last = (offset == 7'd4);
        end else if (slot < 7'd12) begin
            // two free slots keep the last covariance write of the period
            // clear of the first read of the next one
            valid = 1'b0;
        end else if (slot < 7'd37) begin
            // u = P x, five products per element
            valid = front_active;
            kind = KIND_U;
            offset = slot - 7'd12;
            index_i = offset / 7'd5;
            index_j = offset % 7'd5;
            first = (index_j == 3'd0);
            last = (index_j == 3'd4);
        end else if (slot < 7'd42) begin
            // coefficient update
            valid = back_active;
            kind = KIND_COEFFICIENT;
            offset = slot - 7'd37;
            index_i = offset[2:0];
            index_j = offset[2:0];
        end else if (slot < 7'd47) begin
            // scaled gain k / lambda
            valid = back_active;
            kind = KIND_SCALED_GAIN;
            offset = slot - 7'd42;
            index_i = offset[2:0];
        end else if (slot < 7'd52) begin
            // denominator lambda + x^H u
            valid = front_active;
            kind = KIND_DENOMINATOR;
            offset = slot - 7'd47;
            index_i = offset[2:0];
            index_j = offset[2:0];
            first = (offset == 7'd0);
            last = (offset == 7'd4);
        end else if (slot < 7'd82) begin
            // P update, forget step then outer product
            valid = back_active;
            offset = slot - 7'd52;
            taps = pair_taps(offset[4:1]);
            index_i = taps[5:3];
            index_j = taps[2:0];
            kind = offset[0] ? KIND_P_OUTER : KIND_P_FORGET;
            first = ~offset[0];
            last = offset[0];
        end
    end

endmodule
