// Snapshot SRAM wrapper

module sram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output wire [127:0] rd_out
);

    fakeram_256x128 sram (
        .rd_out  (rd_out),
        .addr_in (addr_in),
        .we_in   (we_in),
        .wd_in   (wd_in),
        .clk     (clk),
        .ce_in   (ce_in)
    );

endmodule
