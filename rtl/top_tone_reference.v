// Tone reference

module top_tone_reference (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        tone_set,
    input  wire [9:0]  tone_amplitude_i,
    input  wire [9:0]  tone_amplitude_q,
    output reg  [19:0] reference
);

    reg [9:0] amplitude_i;
    reg [9:0] amplitude_q;
    reg [3:0] tone_count;

    // Hold amplitude and phase
    // The count belongs to the beat in the pin register, so phase 0 covers
    // the four beats after the set tone command.
    always @(posedge clk) begin
        if (!reset_n) begin
            amplitude_i <= 10'd0;
            amplitude_q <= 10'd0;
            tone_count  <= 4'd0;
        end else if (tone_set) begin
            amplitude_i <= tone_amplitude_i;
            amplitude_q <= tone_amplitude_q;
            tone_count  <= 4'd0;
        end else begin
            tone_count  <= tone_count + 4'd1;
        end
    end

    // Rotate by j to the phase
    wire [1:0] phase = tone_count[3:2];
    wire [9:0] negative_i = -amplitude_i;
    wire [9:0] negative_q = -amplitude_q;

    always @(*) begin
        case (phase)
            2'd0:    reference = {amplitude_q, amplitude_i};
            2'd1:    reference = {amplitude_i, negative_q};
            2'd2:    reference = {negative_q, negative_i};
            default: reference = {negative_i, amplitude_q};
        endcase
    end

endmodule
