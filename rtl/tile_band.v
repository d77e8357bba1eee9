// Tile coupling band

module tile_band (
    input  wire         clk,
    input  wire [2:0]   next_phase,
    input  wire [15:0]  lane_sample,
    input  wire [47:0]  early_samples,
    input  wire [63:0]  held_samples,
    input  wire [31:0]  halo_west,
    input  wire [31:0]  halo_east,
    input  wire [479:0] coefficients,
    output reg  [19:0]  band_result,
    output reg  [15:0]  band_centre_3
);

    `include "rxbf_params.vh"

    localparam integer TAP_LOW  = (DIAGONALS == 3) ? 1 : 0;
    localparam integer TAP_HIGH = TAP_LOW + DIAGONALS - 1;

    // Sample windows, tap k at slot k + 2
    wire [79:0] window_element2 = {halo_east[15:0], lane_sample, early_samples};
    wire [79:0] window_element3 = {halo_east, held_samples[63:16]};
    wire [79:0] window_element0 = {held_samples[47:0], halo_west};
    wire [79:0] window_element1 = {held_samples, halo_west[31:16]};

    reg [79:0]  window;
    reg [119:0] band_coefficients;

    // Decode the window select a cycle ahead, one one-hot copy per tap, so that each
    // copy drives only its own tap's sixteen mux bits.
    wire [3:0] next_select = (next_phase == 3'b001) ? 4'b1000 :
                             (next_phase == 3'b010) ? 4'b0001 :
                             (next_phase == 3'b100) ? 4'b0010 : 4'b0100;

    // The keep attribute on the process keeps the five copies through synthesis.
    reg [19:0] band_select;

    (* keep *)
    always @(posedge clk)
        band_select <= {5{next_select}};

    integer slot;
    always @(*) begin
        for (slot = 0; slot < 5; slot = slot + 1)
            window[slot * 16 +: 16] = ({16{band_select[slot * 4 + 0]}} & window_element0[slot * 16 +: 16])
                                    | ({16{band_select[slot * 4 + 1]}} & window_element1[slot * 16 +: 16])
                                    | ({16{band_select[slot * 4 + 2]}} & window_element2[slot * 16 +: 16])
                                    | ({16{band_select[slot * 4 + 3]}} & window_element3[slot * 16 +: 16]);
    end

    // Select the next element's coefficients a cycle ahead, so that the bank mux and its
    // select fan-out stay out of the multiplier stage.
    always @(posedge clk) begin
        case (next_phase)
            3'b001:  band_coefficients <= coefficients[3 * 120 +: 120];
            3'b010:  band_coefficients <= coefficients[0 * 120 +: 120];
            3'b100:  band_coefficients <= coefficients[1 * 120 +: 120];
            default: band_coefficients <= coefficients[2 * 120 +: 120];
        endcase
    end

    // Stage 1, real products of every tap
    reg [99:0] band_product_ii;
    reg [99:0] band_product_qq;
    reg [99:0] band_product_iq;
    reg [99:0] band_product_qi;
    reg [15:0] band_centre_1;

    genvar tap;
    generate
        for (tap = TAP_LOW; tap <= TAP_HIGH; tap = tap + 1) begin : tap_product
            wire signed [7:0]  sample_i      = window[tap * 16 +: 8];
            wire signed [7:0]  sample_q      = window[tap * 16 + 8 +: 8];
            wire signed [11:0] coefficient_i = band_coefficients[tap * 24 +: 12];
            wire signed [11:0] coefficient_q = band_coefficients[tap * 24 + 12 +: 12];
            wire signed [19:0] product_ii    = coefficient_i * sample_i;
            wire signed [19:0] product_qq    = coefficient_q * sample_q;
            wire signed [19:0] product_iq    = coefficient_i * sample_q;
            wire signed [19:0] product_qi    = coefficient_q * sample_i;

            always @(posedge clk) begin
                band_product_ii[tap * 20 +: 20] <= product_ii;
                band_product_qq[tap * 20 +: 20] <= product_qq;
                band_product_iq[tap * 20 +: 20] <= product_iq;
                band_product_qi[tap * 20 +: 20] <= product_qi;
            end
        end
    endgenerate

    always @(posedge clk)
        band_centre_1 <= window[32 +: 16];

    // Stage 2, band sum
    reg signed [23:0] sum_i;
    reg signed [23:0] sum_q;
    reg signed [23:0] band_sum_i;
    reg signed [23:0] band_sum_q;
    reg        [15:0] band_centre_2;

    integer index;
    always @(*) begin
        sum_i = 24'sd0;
        sum_q = 24'sd0;
        for (index = TAP_LOW; index <= TAP_HIGH; index = index + 1) begin
            sum_i = sum_i + {{4{band_product_ii[index * 20 + 19]}}, band_product_ii[index * 20 +: 20]}
                          - {{4{band_product_qq[index * 20 + 19]}}, band_product_qq[index * 20 +: 20]};
            sum_q = sum_q + {{4{band_product_iq[index * 20 + 19]}}, band_product_iq[index * 20 +: 20]}
                          + {{4{band_product_qi[index * 20 + 19]}}, band_product_qi[index * 20 +: 20]};
        end
    end

    always @(posedge clk) begin
        band_sum_i    <= sum_i;
        band_sum_q    <= sum_q;
        band_centre_2 <= band_centre_1;
    end

    // Stage 3, rounded output
    wire [9:0] result_i;
    wire [9:0] result_q;

    tile_round #(.IN_WIDTH(24), .SHIFT(9), .OUT_WIDTH(10)) round_i (.value(band_sum_i), .result(result_i));
    tile_round #(.IN_WIDTH(24), .SHIFT(9), .OUT_WIDTH(10)) round_q (.value(band_sum_q), .result(result_q));

    always @(posedge clk) begin
        band_result   <= {result_q, result_i};
        band_centre_3 <= band_centre_2;
    end

endmodule
