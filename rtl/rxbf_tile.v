// Cianjur-RXBF tile

module rxbf_tile (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [2:0]  tile_id,
    input  wire [15:0] lane_data,
    input  wire        lane_valid,
    input  wire [1:0]  lane_kind,
    input  wire        lane_last,
    input  wire        lane_commit,
    output wire        psum_valid,
    output wire [24:0] psum_beam0_i,
    output wire [24:0] psum_beam0_q,
    output wire [24:0] psum_beam1_i,
    output wire [24:0] psum_beam1_q,
    input  wire [31:0] halo_west_in,
    output wire [31:0] halo_west_out,
    input  wire [31:0] halo_east_in,
    output wire [31:0] halo_east_out,
    input  wire        coef_valid,
    input  wire [7:0]  coef_address,
    input  wire [23:0] coef_data,
    input  wire [19:0] cal_reference,
    output reg         cal_valid,
    output reg  [15:0] cal_sample,
    output reg  [21:0] cal_error,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    // Input port registers
    reg        reset_n_q;
    reg [15:0] lane_data_q;
    reg        lane_valid_q;
    reg [1:0]  lane_kind_q;
    reg        lane_last_q;
    reg        lane_commit_q;
    reg [31:0] halo_west_q;
    reg [31:0] halo_east_q;
    reg        coef_valid_q;
    reg [7:0]  coef_address_q;
    reg [23:0] coef_data_q;
    reg [19:0] cal_reference_q;

    always @(posedge clk) begin
        reset_n_q       <= rst_n;
        lane_data_q     <= lane_data;
        lane_valid_q    <= lane_valid;
        lane_kind_q     <= lane_kind;
        lane_last_q     <= lane_last;
        lane_commit_q   <= lane_commit;
        halo_west_q     <= halo_west_in;
        halo_east_q     <= halo_east_in;
        coef_valid_q    <= coef_valid;
        coef_address_q  <= coef_address;
        coef_data_q     <= coef_data;
        cal_reference_q <= cal_reference;
    end

    wire reset = ~reset_n_q;

    // Lane tracker and capture
    wire [47:0]  early_samples;
    wire [63:0]  held_samples;
    wire [19:0]  reference_cal;
    wire         snapshot_done;
    wire [8:0]   done_delay;
    wire [11:0]  weight_write;
    wire         weight_good;
    wire         weight_bad;

    tile_lane lane (
        .clk           (clk),
        .reset         (reset),
        .lane_data     (lane_data_q),
        .lane_valid    (lane_valid_q),
        .lane_kind     (lane_kind_q),
        .lane_last     (lane_last_q),
        .reference     (cal_reference_q),
        .early_samples (early_samples),
        .held_samples  (held_samples),
        .reference_cal (reference_cal),
        .halo_west_out (halo_west_out),
        .halo_east_out (halo_east_out),
        .snapshot_done (snapshot_done),
        .done_delay    (done_delay),
        .weight_write  (weight_write),
        .weight_good   (weight_good),
        .weight_bad    (weight_bad)
    );

    // Coefficient and weight banks
    wire [479:0] coefficients;
    wire [191:0] weights;

    tile_coefficients coefficient_banks (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .tile_id      (tile_id),
        .coef_valid   (coef_valid_q),
        .coef_address (coef_address_q),
        .coef_data    (coef_data_q),
        .lane_commit  (lane_commit_q),
        .coefficients (coefficients)
    );

    tile_weights weight_banks (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .lane_data     (lane_data_q),
        .weight_write  (weight_write),
        .weight_good   (weight_good),
        .weight_bad    (weight_bad),
        .snapshot_done (snapshot_done),
        .weights       (weights)
    );

    // Band
    wire [19:0] band_result;
    wire [15:0] band_centre_3;

    tile_band band (
        .clk           (clk),
        .next_phase    ({done_delay[1:0], snapshot_done}),
        .lane_sample   (lane_data_q),
        .early_samples (early_samples),
        .held_samples  (held_samples),
        .halo_west     (halo_west_q),
        .halo_east     (halo_east_q),
        .coefficients  (coefficients),
        .band_result   (band_result),
        .band_centre_3 (band_centre_3)
    );

    // Calibration outputs
    wire signed [10:0] reference_i = {reference_cal[9],  reference_cal[9:0]};
    wire signed [10:0] reference_q = {reference_cal[19], reference_cal[19:10]};
    wire signed [10:0] result_i    = {band_result[9],    band_result[9:0]};
    wire signed [10:0] result_q    = {band_result[19],   band_result[19:10]};
    wire        [3:0]  cal_slots   = done_delay[5:2];

    // Both operands are 10-bit, so d - y always fits 11 bits and needs no saturation.
    always @(posedge clk) begin
        if (reset)
            cal_valid <= 1'b0;
        else
            cal_valid <= |cal_slots;
    end

    always @(posedge clk) begin
        if (|cal_slots) begin
            cal_sample <= band_centre_3;
            cal_error  <= {reference_q - result_q, reference_i - result_i};
        end
    end

    // Steering and partial sums
    tile_steer steer (
        .clk          (clk),
        .reset        (reset),
        .next_phase   (done_delay[4:2]),
        .first        (done_delay[4]),
        .finish       (done_delay[8]),
        .band_result  (band_result),
        .weights      (weights),
        .psum_valid   (psum_valid),
        .psum_beam0_i (psum_beam0_i),
        .psum_beam0_q (psum_beam0_q),
        .psum_beam1_i (psum_beam1_i),
        .psum_beam1_q (psum_beam1_q)
    );

    // Scan chains are stitched by the flow
    assign scan_out = 2'b00;

endmodule
