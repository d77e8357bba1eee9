// Tile band coefficient banks

module tile_coefficients (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [2:0]   tile_id,
    input  wire         coef_valid,
    input  wire [7:0]   coef_address,
    input  wire [23:0]  coef_data,
    input  wire         lane_commit,
    output wire [479:0] coefficients
);

    `include "rxbf_params.vh"

    localparam integer TAP_LOW  = (DIAGONALS == 3) ? 1 : 0;
    localparam integer TAP_HIGH = TAP_LOW + DIAGONALS - 1;

    // Commit timing
    // Copy two cycles after lane_commit is registered, on the edge before the committed
    // snapshot's first coefficient preselect, so that the snapshot ahead of it keeps the old band.
    reg commit_delay;

    always @(posedge clk) begin
        if (reset)
            commit_delay <= 1'b0;
        else
            commit_delay <= lane_commit;
    end

    wire copy_clk;

    clock_gate active_gate (
        .clk         (clk),
        .enable      (commit_delay),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    // Shadow and active words
    wire coef_here = coef_valid & (coef_address[7:5] == tile_id);

    genvar element, tap;
    generate
        for (element = 0; element < 4; element = element + 1) begin : element_bank
            for (tap = 0; tap < 5; tap = tap + 1) begin : tap_word
                if (tap >= TAP_LOW && tap <= TAP_HIGH) begin : stored
                    wire   write_clk;
                    reg [23:0] shadow;
                    reg [23:0] active;

                    clock_gate shadow_gate (
                        .clk         (clk),
                        .enable      (coef_here & (coef_address[4:0] == element * 8 + tap)),
                        .test_enable (scan_en),
                        .gated_clk   (write_clk)
                    );

                    always @(posedge write_clk)
                        shadow <= coef_data;

                    always @(posedge copy_clk)
                        active <= shadow;

                    assign coefficients[(element * 5 + tap) * 24 +: 24] = active;
                end else begin : absent
                    assign coefficients[(element * 5 + tap) * 24 +: 24] = 24'd0;
                end
            end
        end
    endgenerate

endmodule
