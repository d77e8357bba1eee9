// Wrapping 32-bit event counter

module top_wide_counter (
    input  wire        clk,
    input  wire        clear,
    input  wire        count_event,
    output wire [31:0] count
);

    reg [15:0] low_half;
    reg [15:0] high_half;
    reg        low_full;

    // The carry into the high half comes from a flag kept beside the low
    // half, so that neither half waits for the other's carry chain.
    wire low_full_next = count_event ? (low_half == 16'hfffe) : (low_half == 16'hffff);

    always @(posedge clk) begin
        if (clear) begin
            low_half  <= 16'd0;
            high_half <= 16'd0;
            low_full  <= 1'b0;
        end else begin
            low_half  <= low_half + {15'd0, count_event};
            high_half <= high_half + {15'd0, count_event & low_full};
            low_full  <= low_full_next;
        end
    end

    assign count = {high_half, low_half};

endmodule
