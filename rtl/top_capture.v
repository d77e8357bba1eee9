// Snapshot capture and error buffer

module top_capture (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         capture_enable,
    input  wire [1:0]   capture_beat,
    input  wire [6:0]   pass_slot,
    input  wire [127:0] cal_sample,
    input  wire [175:0] cal_error,
    input  wire [4:0]   error_index,
    output wire [21:0]  error_data,
    input  wire [3:0]   error_pair,
    output wire [63:0]  error_pair_word,
    output wire         write_ram0,
    output wire         write_ram1,
    output wire [7:0]   write_address,
    output wire [127:0] write_data
);

    // Stage the calibration outputs
    wire staging_clk;

    clock_gate staging_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    reg [127:0] staged_sample;
    reg [175:0] staged_error;
    reg         staged_valid;
    reg [1:0]   staged_beat;

    always @(posedge staging_clk) begin
        staged_sample <= cal_sample;
        staged_error  <= cal_error;
    end

    always @(posedge clk) begin
        staged_beat <= capture_beat;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            staged_valid <= 1'b0;
        end else begin
            staged_valid <= capture_enable;
        end
    end

    // Write beats 0 and 1 to ram0, 2 and 3 to ram1
    assign write_ram0    = staged_valid & ~staged_beat[1];
    assign write_ram1    = staged_valid & staged_beat[1];
    assign write_address = {pass_slot, staged_beat[0]};
    assign write_data    = staged_sample;

    // Store errors in one gated bank per beat
    wire [703:0] errors;

    genvar bank;
    genvar tile;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : error_banks
            wire bank_clk;
            reg [175:0] entries;

            clock_gate bank_gate (
                .clk         (clk),
                .enable      (staged_valid & (staged_beat == bank)),
                .test_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            always @(posedge bank_clk) begin
                entries <= staged_error;
            end

            for (tile = 0; tile < 8; tile = tile + 1) begin : element_order
                assign errors[22 * (4 * tile + bank) +: 22] = entries[22 * tile +: 22];
            end
        end
    endgenerate

    // Read errors for engine and readback
    reg [21:0] engine_error;
    reg [43:0] pair_errors;
    integer    element;
    integer    pair;

    always @(*) begin
        engine_error = 22'd0;
        for (element = 0; element < 32; element = element + 1) begin
            if (error_index == element) begin
                engine_error = errors[22 * element +: 22];
            end
        end
    end

    always @(*) begin
        pair_errors = 44'd0;
        for (pair = 0; pair < 16; pair = pair + 1) begin
            if (error_pair == pair) begin
                pair_errors = errors[44 * pair +: 44];
            end
        end
    end

    assign error_data      = engine_error;
    assign error_pair_word = {10'd0, pair_errors[43:22], 10'd0, pair_errors[21:0]};

endmodule
