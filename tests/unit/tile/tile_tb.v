// Tile unit testbench

`timescale 1ns/1ps

module tile_tb;

    localparam integer STIMULUS_BITS = 140;
    localparam integer RESPONSE_BITS = 204;
    localparam integer MAX_CYCLES    = 40000;

    reg [STIMULUS_BITS-1:0] stimulus [0:MAX_CYCLES-1];
    reg [RESPONSE_BITS-1:0] expected [0:MAX_CYCLES-1];
    reg [RESPONSE_BITS-1:0] mask     [0:MAX_CYCLES-1];

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    // Port drive
    reg [STIMULUS_BITS-1:0] drive = {STIMULUS_BITS{1'b0}};
    reg [2:0]               tile_id = 3'd0;

    wire        psum_valid;
    wire [24:0] psum_beam0_i, psum_beam0_q, psum_beam1_i, psum_beam1_q;
    wire [31:0] halo_west_out, halo_east_out;
    wire        cal_valid;
    wire [15:0] cal_sample;
    wire [21:0] cal_error;
    wire [1:0]  scan_out;

    rxbf_tile dut (
        .clk           (clk),
        .rst_n         (drive[0]),
        .tile_id       (tile_id),
        .lane_data     (drive[16:1]),
        .lane_valid    (drive[17]),
        .lane_kind     (drive[19:18]),
        .lane_last     (drive[20]),
        .lane_commit   (drive[21]),
        .psum_valid    (psum_valid),
        .psum_beam0_i  (psum_beam0_i),
        .psum_beam0_q  (psum_beam0_q),
        .psum_beam1_i  (psum_beam1_i),
        .psum_beam1_q  (psum_beam1_q),
        .halo_west_in  (drive[53:22]),
        .halo_west_out (halo_west_out),
        .halo_east_in  (drive[85:54]),
        .halo_east_out (halo_east_out),
        .coef_valid    (drive[86]),
        .coef_address  (drive[94:87]),
        .coef_data     (drive[118:95]),
        .cal_reference (drive[138:119]),
        .cal_valid     (cal_valid),
        .cal_sample    (cal_sample),
        .cal_error     (cal_error),
        .scan_en       (1'b0),
        .scan_in       (2'b00),
        .scan_out      (scan_out)
    );

    wire [RESPONSE_BITS-1:0] response = {psum_beam1_q, psum_beam1_i, psum_beam0_q, psum_beam0_i,
                                         psum_valid, cal_error, cal_sample, cal_valid,
                                         halo_east_out, halo_west_out};

    // Field names for messages
    function [8*16-1:0] field_name(input integer bit_index);
        begin
            if (bit_index < 32)       field_name = "halo_west_out";
            else if (bit_index < 64)  field_name = "halo_east_out";
            else if (bit_index < 65)  field_name = "cal_valid";
            else if (bit_index < 81)  field_name = "cal_sample";
            else if (bit_index < 103) field_name = "cal_error";
            else if (bit_index < 104) field_name = "psum_valid";
            else if (bit_index < 129) field_name = "psum_beam0_i";
            else if (bit_index < 154) field_name = "psum_beam0_q";
            else if (bit_index < 179) field_name = "psum_beam1_i";
            else                      field_name = "psum_beam1_q";
        end
    endfunction

    integer cycles;
    integer cycle;
    integer errors = 0;
    integer checked = 0;
    integer bit_index;
    reg [8*256-1:0] case_dir;
    reg [RESPONSE_BITS-1:0] difference;

    initial begin
        if (!$value$plusargs("case=%s", case_dir) || !$value$plusargs("cycles=%d", cycles)
            || !$value$plusargs("tile_id=%d", tile_id)) begin
            $display("tile_tb: +case, +cycles and +tile_id are required");
            $display("TEST FAILED");
            $finish;
        end
        $readmemh({case_dir, "/stimulus.hex"}, stimulus);
        $readmemh({case_dir, "/expected.hex"}, expected);
        $readmemh({case_dir, "/mask.hex"}, mask);

        // Apply each cycle after the edge and check just before the next one
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            #0.1 drive = stimulus[cycle];
            #0.3;
            difference = (response ^ expected[cycle]) & mask[cycle];
            if (mask[cycle] != 0)
                checked = checked + 1;
            if (difference !== {RESPONSE_BITS{1'b0}}) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    for (bit_index = 0; bit_index < RESPONSE_BITS; bit_index = bit_index + 1)
                        if (difference[bit_index] !== 1'b0) begin
                            $display("cycle %0d: %0s differs at bit %0d", cycle, field_name(bit_index), bit_index);
                            bit_index = RESPONSE_BITS;
                        end
                    if (difference[RESPONSE_BITS-1:104] !== 100'd0)
                        $display("cycle %0d: psum got %0d %0d %0d %0d, expected %0d %0d %0d %0d", cycle,
                                 $signed(psum_beam0_i), $signed(psum_beam0_q),
                                 $signed(psum_beam1_i), $signed(psum_beam1_q),
                                 $signed(expected[cycle][128:104]), $signed(expected[cycle][153:129]),
                                 $signed(expected[cycle][178:154]), $signed(expected[cycle][203:179]));
                end
            end
            if (cycle % 1000 == 0)
                $display("cycle %0d, %0d mismatching cycles", cycle, errors);
            @(posedge clk);
        end

        $display("%0d cycles, %0d checked, %0d mismatching", cycles, checked, errors);
        if (errors == 0)
            $display("TEST PASSED");
        else
            $display("TEST FAILED");
        $finish;
    end

endmodule
