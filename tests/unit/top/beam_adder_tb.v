// Beam adder unit test

`timescale 1ns/1ps

module beam_adder_tb;

    reg          clk = 1'b0;
    reg  [199:0] psum [0:3];
    wire [63:0]  beam_word;

    always #0.5 clk = ~clk;

    top_beam_adder dut (
        .clk          (clk),
        .psum_beam0_i (psum[0]),
        .psum_beam0_q (psum[1]),
        .psum_beam1_i (psum[2]),
        .psum_beam1_q (psum[3]),
        .beam_word    (beam_word)
    );

    // Reference rne(sum, 10) with saturation
    function [15:0] reference;
        input signed [31:0] sum;
        reg signed [31:0] quotient;
        reg        [9:0]  remainder;
        begin
            quotient  = sum >>> 10;
            remainder = sum[9:0];
            if (remainder > 10'd512 || (remainder == 10'd512 && quotient[0])) begin
                quotient = quotient + 1;
            end
            if (quotient > 32767) begin
                quotient = 32767;
            end else if (quotient < -32768) begin
                quotient = -32768;
            end
            reference = quotient[15:0];
        end
    endfunction

    reg [63:0] expected [0:2];
    integer    cycle;
    integer    component;
    integer    tile;
    integer    mode;
    integer    errors = 0;
    reg signed [24:0] value;
    reg signed [31:0] sum;

    initial begin
        for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
            @(posedge clk);
            #0.1;
            if (cycle >= 3 && beam_word !== expected[cycle % 3]) begin
                $display("ERROR cycle %0d: %h, expected %h", cycle, beam_word, expected[cycle % 3]);
                errors = errors + 1;
            end
            mode = cycle % 4;
            for (component = 0; component < 4; component = component + 1) begin
                sum = 0;
                for (tile = 0; tile < 8; tile = tile + 1) begin
                    case (mode)
                        0: value = $random;
                        1: value = $random % 4096;
                        2: value = (cycle % 8 == 2) ? 25'h0ffffff : 25'h1000000;
                        default: value = {$random} % 2 ? 25'd512 * ($random % 16) : 25'd1536;
                    endcase
                    psum[component][25 * tile +: 25] = value;
                    sum = sum + value;
                end
                expected[cycle % 3][16 * component +: 16] = reference(sum);
            end
        end
        if (errors == 0) begin
            $display("BEAM ADDER PASS");
        end else begin
            $display("BEAM ADDER FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
