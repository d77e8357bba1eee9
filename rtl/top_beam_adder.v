// Beam adder tree

module top_beam_adder (
    input  wire         clk,
    input  wire [199:0] psum_beam0_i,
    input  wire [199:0] psum_beam0_q,
    input  wire [199:0] psum_beam1_i,
    input  wire [199:0] psum_beam1_q,
    output wire [63:0]  beam_word
);

    // Compress three words to carry and sum
    function [55:0] carry_save;
        input [27:0] first;
        input [27:0] second;
        input [27:0] third;
        reg   [27:0] carry;
        begin
            carry      = (first & second) | (first & third) | (second & third);
            carry_save = {carry[26:0], 1'b0, first ^ second ^ third};
        end
    endfunction

    // Round half to even by 2^10 and saturate to 16 bits
    function [15:0] round_beam;
        input [27:0] sum;
        reg   [18:0] rounded;
        reg          round_up;
        begin
            round_up = sum[9] & ((|sum[8:0]) | sum[10]);
            rounded  = {sum[27], sum[27:10]} + {18'd0, round_up};
            if (!rounded[18] && rounded[17:15] != 3'b000) begin
                round_beam = 16'h7fff;
            end else if (rounded[18] && rounded[17:15] != 3'b111) begin
                round_beam = 16'h8000;
            end else begin
                round_beam = rounded[15:0];
            end
        end
    endfunction

    genvar component;
    genvar tile;
    generate
        for (component = 0; component < 4; component = component + 1) begin : beam_components
            wire [199:0] partial = (component == 0) ? psum_beam0_i :
                                   (component == 1) ? psum_beam0_q :
                                   (component == 2) ? psum_beam1_i : psum_beam1_q;

            // Sign-extend the partial sums
            wire [223:0] extended;

            for (tile = 0; tile < 8; tile = tile + 1) begin : extension
                assign extended[28 * tile +: 28] = {{3{partial[25 * tile + 24]}}, partial[25 * tile +: 25]};
            end

            // Reduce each quad of tiles to carry-save form in cycle 17
            // Each quad's sum and carry are registered between its four
            // tiles, so that no partial sum crosses more than a quarter of
            // the die in one cycle (design review, row R26).
            wire [55:0] west_level1 = carry_save(extended[27:0], extended[55:28], extended[83:56]);
            wire [55:0] west_level2 = carry_save(west_level1[27:0], west_level1[55:28], extended[111:84]);
            wire [55:0] east_level1 = carry_save(extended[139:112], extended[167:140], extended[195:168]);
            wire [55:0] east_level2 = carry_save(east_level1[27:0], east_level1[55:28], extended[223:196]);

            reg [27:0] quad_west_sum;
            reg [27:0] quad_west_carry;
            reg [27:0] quad_east_sum;
            reg [27:0] quad_east_carry;
            reg [27:0] beam_sum;
            reg [15:0] beam_out;

            always @(posedge clk) begin
                quad_west_sum   <= west_level2[27:0];
                quad_west_carry <= west_level2[55:28];
                quad_east_sum   <= east_level2[27:0];
                quad_east_carry <= east_level2[55:28];
            end

            // Join the two quads and add the final sums in cycle 18
            wire [55:0] root_level1 = carry_save(quad_west_sum, quad_west_carry, quad_east_sum);
            wire [55:0] root_level2 = carry_save(root_level1[27:0], root_level1[55:28], quad_east_carry);
            wire [27:0] root_sum    = root_level2[27:0];
            wire [27:0] root_carry  = root_level2[55:28];

            // Select the upper half of the final sum by the lower half's carry
            // Both upper sums are formed at once, the second with a carry in
            // from a low bit set in both operands, so that the carry chain is
            // half as long as in one 28-bit adder. The select is written as
            // AND-OR terms, since synthesis merges two adders whose results
            // meet only in a multiplexer into one adder behind it.
            wire [14:0] low_half    = {1'b0, root_sum[13:0]} + {1'b0, root_carry[13:0]};
            wire [13:0] high_plain  = root_sum[27:14] + root_carry[27:14];
            wire [14:0] high_raised = {root_sum[27:14], 1'b1} + {root_carry[27:14], 1'b1};
            wire [13:0] high_half   = ({14{low_half[14]}} & high_raised[14:1]) | ({14{~low_half[14]}} & high_plain);

            always @(posedge clk) begin
                beam_sum <= {high_half, low_half[13:0]};
            end

            // Round in cycle 19
            always @(posedge clk) begin
                beam_out <= round_beam(beam_sum);
            end

            assign beam_word[16 * component +: 16] = beam_out;
        end
    endgenerate

endmodule
