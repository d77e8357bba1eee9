// Simulation model of fakeram7_256x32

module fakeram7_256x32 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [31:0]    rd_out;
    input      [7:0]     addr_in;
    input                we_in;
    input      [31:0]    wd_in;
    input                clk;
    input                ce_in;

    reg [31:0]    memory [0:255];

    // Write replaces the whole word and the read returns the old one. A read
    // with ce_in low gives an unknown word, as on the macro.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {32{1'bx}};
        end
    end

endmodule
