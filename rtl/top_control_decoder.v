// Command and request decoder

module top_control_decoder (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [15:0] lane_word,
    input  wire        beat_valid,
    input  wire [3:0]  beat_index,
    input  wire [1:0]  packet_kind,
    input  wire        packet_end,
    input  wire        packet_well_formed,
    input  wire        readback_pending,
    output wire        tone_set,
    output wire [9:0]  tone_amplitude_i,
    output wire [9:0]  tone_amplitude_q,
    output wire        readback_request,
    output wire [1:0]  readback_target,
    output wire [6:0]  readback_operand,
    output wire        malformed_packet,
    output reg         param_valid,
    output reg         start_valid,
    output reg         stop_valid,
    output reg         covariance_reset_valid,
    output reg         clear_status,
    output wire [7:0]  param_index,
    output wire [31:0] param_value,
    output wire [15:0] start_passes
);

    localparam [1:0] KIND_SNAPSHOT = 2'd0;
    localparam [1:0] KIND_COMMAND  = 2'd2;
    localparam [1:0] KIND_REQUEST  = 2'd3;

    localparam [7:0] OP_SET_TONE         = 8'h01;
    localparam [7:0] OP_SET_PARAMETER    = 8'h02;
    localparam [7:0] OP_START            = 8'h03;
    localparam [7:0] OP_STOP             = 8'h04;
    localparam [7:0] OP_CLEAR_STATUS     = 8'h05;
    localparam [7:0] OP_RESET_COVARIANCE = 8'h06;

    // Assemble the word
    reg [47:0] word;

    wire control_beat = beat_valid & packet_kind[1];

    always @(posedge clk) begin
        if (control_beat && beat_index == 4'd0) begin
            word[15:0] <= lane_word;
        end
        if (control_beat && beat_index == 4'd1) begin
            word[31:16] <= lane_word;
        end
        if (control_beat && beat_index == 4'd2) begin
            word[47:32] <= lane_word;
        end
    end

    // Decode at the last beat
    wire [7:0] opcode      = word[7:0];
    wire       good_end    = packet_end & packet_well_formed;
    wire       command_end = good_end & (packet_kind == KIND_COMMAND);
    wire       request_end = good_end & (packet_kind == KIND_REQUEST);
    wire       known_op    = (opcode >= OP_SET_TONE) & (opcode <= OP_RESET_COVARIANCE);
    wire       known_target = opcode[7:2] == 6'd0;

    wire malformed_shape   = packet_end & ~packet_well_formed & (packet_kind != KIND_SNAPSHOT);
    wire malformed_command = command_end & ~known_op;
    wire malformed_request = request_end & (~known_target | readback_pending);

    assign malformed_packet = malformed_shape | malformed_command | malformed_request;

    assign readback_request = request_end & known_target & ~readback_pending;
    assign readback_target  = opcode[1:0];
    assign readback_operand = word[14:8];

    // Saturate the tone amplitude
    function [9:0] saturate_amplitude;
        input [15:0] value;
        begin
            if (!value[15] && value > 16'sd511) begin
                saturate_amplitude = 10'sd511;
            end else if (value[15] && value < 16'hfe01) begin
                saturate_amplitude = -10'sd511;
            end else begin
                saturate_amplitude = value[9:0];
            end
        end
    endfunction

    assign tone_set         = command_end & (opcode == OP_SET_TONE);
    assign tone_amplitude_i = saturate_amplitude(word[31:16]);
    assign tone_amplitude_q = saturate_amplitude(word[47:32]);

    // Delay engine commands
    // The operand register is loaded only once, because the next command
    // cannot end before the engine has sampled the current one.
    reg [39:0] operand;
    reg [4:0]  command_stage1;
    reg [4:0]  command_stage2;

    wire [4:0] command_decoded = {command_end & (opcode == OP_CLEAR_STATUS),
                                  command_end & (opcode == OP_RESET_COVARIANCE),
                                  command_end & (opcode == OP_STOP),
                                  command_end & (opcode == OP_START),
                                  command_end & (opcode == OP_SET_PARAMETER)};

    always @(posedge clk) begin
        if (command_end) begin
            operand <= word[47:8];
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            command_stage1         <= 5'd0;
            command_stage2         <= 5'd0;
            param_valid            <= 1'b0;
            start_valid            <= 1'b0;
            stop_valid             <= 1'b0;
            covariance_reset_valid <= 1'b0;
            clear_status           <= 1'b0;
        end else begin
            command_stage1         <= command_decoded;
            command_stage2         <= command_stage1;
            param_valid            <= command_stage2[0];
            start_valid            <= command_stage2[1];
            stop_valid             <= command_stage2[2];
            covariance_reset_valid <= command_stage2[3];
            clear_status           <= command_stage2[4];
        end
    end

    assign param_index  = operand[7:0];
    assign param_value  = operand[39:8];
    assign start_passes = operand[23:8];

endmodule
