// Beam stream output

module top_output (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        snapshot_complete,
    input  wire        snapshot_marked,
    input  wire [63:0] beam_word,
    input  wire        readback_valid,
    input  wire        readback_last,
    input  wire [63:0] readback_word,
    output wire        beam_ahead,
    output reg  [63:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    output reg  [1:0]  m_axis_tuser
);

    // Schedule beams
    // Stage k holds the snapshot whose first beat was at the pins 5 + k
    // cycles ago, so stage 11 warns the readback unit four cycles ahead.
    reg [14:0] beam_due;
    reg [14:0] beam_mark;

    always @(posedge clk) begin
        beam_mark <= {beam_mark[13:0], snapshot_marked};
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            beam_due <= 15'd0;
        end else begin
            beam_due <= {beam_due[13:0], snapshot_complete};
        end
    end

    assign beam_ahead = beam_due[11];

    // Load the output, beams first
    always @(posedge clk) begin
        if (beam_due[14]) begin
            m_axis_tdata <= beam_word;
        end else begin
            m_axis_tdata <= readback_word;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tuser  <= 2'd0;
        end else if (beam_due[14]) begin
            m_axis_tvalid <= 1'b1;
            m_axis_tuser  <= {beam_mark[14], 1'b0};
        end else if (readback_valid) begin
            m_axis_tvalid <= 1'b1;
            m_axis_tuser  <= {readback_last, 1'b1};
        end else begin
            m_axis_tvalid <= 1'b0;
            m_axis_tuser  <= 2'd0;
        end
    end

endmodule
