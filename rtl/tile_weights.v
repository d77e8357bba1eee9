// Tile steering weight banks

module tile_weights (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [15:0]  lane_data,
    input  wire [11:0]  weight_write,
    input  wire         weight_good,
    input  wire         weight_bad,
    input  wire         snapshot_done,
    output wire [191:0] weights
);

    // Pending copy
    reg pending;

    wire copy = pending & snapshot_done;

    always @(posedge clk) begin
        if (reset)
            pending <= 1'b0;
        else if (weight_good)
            pending <= 1'b1;
        else if (weight_bad | copy)
            pending <= 1'b0;
    end

    // Shadow half-words
    wire [191:0] shadow;

    genvar half_word;
    generate
        for (half_word = 0; half_word < 12; half_word = half_word + 1) begin : shadow_word
            wire       write_clk;
            reg [15:0] value;

            clock_gate shadow_gate (
                .clk         (clk),
                .enable      (weight_write[half_word]),
                .test_enable (scan_en),
                .gated_clk   (write_clk)
            );

            always @(posedge write_clk)
                value <= lane_data;

            assign shadow[half_word * 16 +: 16] = value;
        end
    endgenerate

    // Active weights
    wire copy_clk;
    reg [191:0] active;

    clock_gate active_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk)
        active <= shadow;

    assign weights = active;

endmodule
