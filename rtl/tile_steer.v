// Tile steering and partial beam sums

module tile_steer (
    input  wire         clk,
    input  wire         reset,
    input  wire [2:0]   next_phase,
    input  wire         first,
    input  wire         finish,
    input  wire [19:0]  band_result,
    input  wire [191:0] weights,
    output reg          psum_valid,
    output reg  [24:0]  psum_beam0_i,
    output reg  [24:0]  psum_beam0_q,
    output reg  [24:0]  psum_beam1_i,
    output reg  [24:0]  psum_beam1_q
);

    // Weight select, a cycle ahead of the products
    reg [47:0] steer_weight;

    always @(posedge clk) begin
        case (next_phase)
            3'b001:  steer_weight <= weights[3 * 48 +: 48];
            3'b010:  steer_weight <= weights[0 * 48 +: 48];
            3'b100:  steer_weight <= weights[1 * 48 +: 48];
            default: steer_weight <= weights[2 * 48 +: 48];
        endcase
    end

    wire [47:0] weight = steer_weight;

    // Stage 1, real products
    wire signed [9:0]  y_i       = band_result[9:0];
    wire signed [9:0]  y_q       = band_result[19:10];
    wire signed [11:0] beam0_w_i = weight[11:0];
    wire signed [11:0] beam0_w_q = weight[23:12];
    wire signed [11:0] beam1_w_i = weight[35:24];
    wire signed [11:0] beam1_w_q = weight[47:36];

    reg signed [21:0] steer_beam0_ii;
    reg signed [21:0] steer_beam0_qq;
    reg signed [21:0] steer_beam0_iq;
    reg signed [21:0] steer_beam0_qi;
    reg signed [21:0] steer_beam1_ii;
    reg signed [21:0] steer_beam1_qq;
    reg signed [21:0] steer_beam1_iq;
    reg signed [21:0] steer_beam1_qi;

    always @(posedge clk) begin
        steer_beam0_ii <= y_i * beam0_w_i;
        steer_beam0_qq <= y_q * beam0_w_q;
        steer_beam0_iq <= y_i * beam0_w_q;
        steer_beam0_qi <= y_q * beam0_w_i;
        steer_beam1_ii <= y_i * beam1_w_i;
        steer_beam1_qq <= y_q * beam1_w_q;
        steer_beam1_iq <= y_i * beam1_w_q;
        steer_beam1_qi <= y_q * beam1_w_i;
    end

    // Stage 2, complex products: two products of 2^20 need 23 bits
    reg signed [22:0] steer_product0_i;
    reg signed [22:0] steer_product0_q;
    reg signed [22:0] steer_product1_i;
    reg signed [22:0] steer_product1_q;

    always @(posedge clk) begin
        steer_product0_i <= steer_beam0_ii - steer_beam0_qq;
        steer_product0_q <= steer_beam0_iq + steer_beam0_qi;
        steer_product1_i <= steer_beam1_ii - steer_beam1_qq;
        steer_product1_q <= steer_beam1_iq + steer_beam1_qi;
    end

    // Accumulate four elements
    reg signed [24:0] steer_sum0_i;
    reg signed [24:0] steer_sum0_q;
    reg signed [24:0] steer_sum1_i;
    reg signed [24:0] steer_sum1_q;

    wire signed [24:0] base0_i = first ? 25'sd0 : steer_sum0_i;
    wire signed [24:0] base0_q = first ? 25'sd0 : steer_sum0_q;
    wire signed [24:0] base1_i = first ? 25'sd0 : steer_sum1_i;
    wire signed [24:0] base1_q = first ? 25'sd0 : steer_sum1_q;

    always @(posedge clk) begin
        steer_sum0_i <= base0_i + steer_product0_i;
        steer_sum0_q <= base0_q + steer_product0_q;
        steer_sum1_i <= base1_i + steer_product1_i;
        steer_sum1_q <= base1_q + steer_product1_q;
    end

    // Partial sum outputs
    always @(posedge clk) begin
        if (reset)
            psum_valid <= 1'b0;
        else
            psum_valid <= finish;
    end

    always @(posedge clk) begin
        if (finish) begin
            psum_beam0_i <= steer_sum0_i;
            psum_beam0_q <= steer_sum0_q;
            psum_beam1_i <= steer_sum1_i;
            psum_beam1_q <= steer_sum1_q;
        end
    end

endmodule
