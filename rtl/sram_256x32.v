// Coefficient SRAM wrapper

module sram_256x32 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [31:0]  wd_in,
    output wire [31:0]  rd_out
);

    fakeram7_256x32 sram (
        .rd_out  (rd_out),
        .addr_in (addr_in),
        .we_in   (we_in),
        .wd_in   (wd_in),
        .clk     (clk),
        .ce_in   (ce_in)
    );

endmodule
