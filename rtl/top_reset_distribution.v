// Reset synchroniser and top reset register

module top_reset_distribution (
    input  wire clk,
    input  wire rst_n,
    output wire synchronised_reset_n,
    output reg  logic_reset_n
);

    reset_synchroniser synchroniser (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .reset_n_out (synchronised_reset_n)
    );

    // Kept apart from the tiles' copies of the same reset
    (* keep *)
    always @(posedge clk) begin
        logic_reset_n <= synchronised_reset_n;
    end

endmodule
