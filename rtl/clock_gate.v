// Clock gate wrapper

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_R icg (
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
