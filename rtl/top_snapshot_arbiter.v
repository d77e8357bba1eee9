// Snapshot SRAM port arbiter

module top_snapshot_arbiter (
    input  wire         write_ram0,
    input  wire         write_ram1,
    input  wire [7:0]   write_address,
    input  wire [127:0] write_data,
    input  wire         engine_read,
    input  wire [7:0]   engine_address,
    input  wire         readback_read,
    input  wire [7:0]   readback_address,
    output wire         ram0_ce,
    output wire         ram0_we,
    output wire [7:0]   ram0_address,
    output wire         ram1_ce,
    output wire         ram1_we,
    output wire [7:0]   ram1_address,
    output wire [127:0] ram_write_data
);

    // Arbitrate with fixed priority
    wire [7:0] read_address = engine_read ? engine_address : readback_address;
    wire       read_any     = engine_read | readback_read;

    assign ram0_ce      = write_ram0 | read_any;
    assign ram0_we      = write_ram0;
    assign ram0_address = write_ram0 ? write_address : read_address;

    assign ram1_ce      = write_ram1 | read_any;
    assign ram1_we      = write_ram1;
    assign ram1_address = write_ram1 ? write_address : read_address;

    assign ram_write_data = write_data;

endmodule
