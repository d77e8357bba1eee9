// Reset synchroniser

module reset_synchroniser (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_n_out
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage  <= reset_n_in;
        second_stage <= first_stage;
    end

    assign reset_n_out = second_stage;

endmodule
