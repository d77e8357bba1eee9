// RLS reciprocal divider

module rls_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [31:0] denominator,
    output reg  [15:0] mantissa,
    output reg  [4:0]  exponent
);

    // Normalise the denominator
    reg [4:0] leading_one;
    integer bit_index;

    always @(*) begin
        leading_one = 5'd0;
        for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1) begin
            if (denominator[bit_index]) begin
                leading_one = bit_index[4:0];
            end
        end
    end

    wire [31:0] normalised = denominator << (5'd31 - leading_one);

    // Restoring division of 2^47 by the normalised value, one quotient bit a cycle
    reg [31:0] divisor;
    reg [32:0] remainder;
    reg [16:0] quotient;
    reg [4:0]  step;
    reg        busy;

    wire [33:0] trial = {remainder, 1'b0} - {2'b00, divisor};
    wire [32:0] first_trial = remainder - {1'b0, divisor};

    always @(posedge clk) begin
        if (start) begin
            divisor <= normalised;
            remainder <= 33'h0_8000_0000;
            exponent <= leading_one;
        end else if (busy) begin
            if (step == 5'd16) begin
                quotient <= {16'd0, ~first_trial[32]};
                if (!first_trial[32]) begin
                    remainder <= first_trial;
                end
            end else if (!trial[33]) begin
                quotient <= {quotient[15:0], 1'b1};
                remainder <= trial[32:0];
            end else begin
                quotient <= {quotient[15:0], 1'b0};
                remainder <= {remainder[31:0], 1'b0};
            end
        end
    end

    // Step counter
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 5'd0;
        end else if (start) begin
            busy <= 1'b1;
            step <= 5'd16;
        end else if (busy) begin
            if (step == 5'd0) begin
                busy <= 1'b0;
            end
            step <= step - 5'd1;
        end
    end

    // Round half to even on the guard bit and the remainder
    wire [15:0] truncated = quotient[16:1];
    wire        round_up = quotient[0] & ((remainder != 33'd0) | truncated[0]);
    wire [16:0] rounded = {1'b0, truncated} + {16'd0, round_up};
    reg         finishing;

    always @(posedge clk) begin
        if (!rst_n) begin
            finishing <= 1'b0;
        end else begin
            finishing <= busy & (step == 5'd0);
        end
    end

    always @(posedge clk) begin
        if (finishing) begin
            if (rounded[16] | rounded[15]) begin
                mantissa <= 16'h7FFF;
            end else begin
                mantissa <= rounded[15:0];
            end
        end
    end

endmodule
