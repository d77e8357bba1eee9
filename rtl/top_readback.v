// Readback unit

module top_readback (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         request,
    input  wire [1:0]   request_target,
    input  wire [6:0]   request_operand,
    input  wire         pass_active,
    input  wire         engine_idle_sampled,
    input  wire         beam_ahead,
    input  wire         m_axis_tvalid,
    input  wire [1:0]   m_axis_tuser,
    output wire         pending,
    output wire         status_load,
    output wire [1:0]   status_select,
    input  wire [63:0]  status_word,
    output wire [3:0]   error_pair,
    input  wire [63:0]  error_pair_word,
    output reg          readback_read,
    output reg  [7:0]   readback_address,
    input  wire [31:0]  readback_data,
    output reg          snapshot_read,
    output reg  [7:0]   snapshot_address,
    input  wire [127:0] snapshot_data0,
    input  wire [127:0] snapshot_data1,
    output wire         readback_valid,
    output wire         readback_last,
    output reg  [63:0]  readback_word
);

    localparam [1:0] TARGET_COEFFICIENTS = 2'd0;
    localparam [1:0] TARGET_SNAPSHOT     = 2'd1;
    localparam [1:0] TARGET_ERRORS       = 2'd2;
    localparam [1:0] TARGET_STATUS       = 2'd3;

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_WAIT  = 2'd1;
    localparam [1:0] STATE_SERVE = 2'd2;
    localparam [1:0] STATE_DRAIN = 2'd3;

    reg [1:0] state;
    reg [1:0] delay_count;
    reg [1:0] target;
    reg [6:0] operand;
    reg [3:0] word_index;
    reg       last_sent;

    // Hold the request
    always @(posedge clk) begin
        if (request) begin
            target  <= request_target;
            operand <= request_operand;
        end
    end

    // Start service and issue words
    // The start edge is recognised one cycle late, from the pass and idle
    // flags sampled at that edge, so the status copy loads until then.
    reg [3:0] last_word;

    always @(*) begin
        case (target)
            TARGET_COEFFICIENTS: last_word = 4'd4;
            TARGET_SNAPSHOT:     last_word = 4'd7;
            TARGET_ERRORS:       last_word = 4'd15;
            default:             last_word = 4'd3;
        endcase
    end

    wire serve_now = (state == STATE_WAIT) & (delay_count == 2'd3) & ~pass_active & engine_idle_sampled;
    wire issue     = (state == STATE_SERVE) & (delay_count == 2'd2) & ~beam_ahead;
    wire issue_last = issue & (word_index == last_word);

    always @(posedge clk) begin
        if (!reset_n) begin
            state       <= STATE_IDLE;
            delay_count <= 2'd0;
            word_index  <= 4'd0;
            last_sent   <= 1'b0;
        end else begin
            last_sent <= m_axis_tvalid & (m_axis_tuser == 2'd3);
            case (state)
                STATE_IDLE: begin
                    if (request) begin
                        state       <= STATE_WAIT;
                        delay_count <= 2'd0;
                    end
                end
                STATE_WAIT: begin
                    if (serve_now) begin
                        state       <= STATE_SERVE;
                        delay_count <= 2'd0;
                        word_index  <= 4'd0;
                    end else if (delay_count != 2'd3) begin
                        delay_count <= delay_count + 2'd1;
                    end
                end
                STATE_SERVE: begin
                    if (delay_count != 2'd2) begin
                        delay_count <= delay_count + 2'd1;
                    end
                    if (issue) begin
                        word_index <= word_index + 4'd1;
                    end
                    if (issue_last) begin
                        state <= STATE_DRAIN;
                    end
                end
                default: begin
                    if (last_sent) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    assign pending     = state != STATE_IDLE;
    assign status_load = (state == STATE_WAIT) & (target == TARGET_STATUS) & ~serve_now;

    // Issue macro reads
    reg       stage1_valid;
    reg       stage1_last;
    reg [1:0] stage1_target;
    reg [3:0] stage1_index;

    always @(posedge clk) begin
        stage1_last      <= issue_last;
        stage1_target    <= target;
        stage1_index     <= word_index;
        readback_address <= {operand[4:0], word_index[2:0]};
        snapshot_address <= {operand, word_index[1]};
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            stage1_valid  <= 1'b0;
            readback_read <= 1'b0;
            snapshot_read <= 1'b0;
        end else begin
            stage1_valid  <= issue;
            readback_read <= issue & (target == TARGET_COEFFICIENTS);
            snapshot_read <= issue & (target == TARGET_SNAPSHOT);
        end
    end

    // Track the macro access
    reg       stage2_valid;
    reg       stage2_last;
    reg [1:0] stage2_target;
    reg       stage2_ram;
    reg       stage2_half;

    reg [63:0] stage2_local;

    always @(posedge clk) begin
        stage2_last   <= stage1_last;
        stage2_target <= stage1_target;
        stage2_ram    <= stage1_index[2];
        stage2_half   <= stage1_index[0];
        stage2_local  <= (stage1_target == TARGET_ERRORS) ? error_pair_word : status_word;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    // Select error and status words a cycle early
    assign status_select = stage1_index[1:0];
    assign error_pair    = stage1_index;

    // Register macro outputs
    wire stage3_clk;

    clock_gate stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    reg [127:0] stage3_snapshot0;
    reg [127:0] stage3_snapshot1;
    reg [31:0]  stage3_coefficient;
    reg [63:0]  stage3_local;
    reg         stage3_valid;
    reg         stage3_last;
    reg [1:0]   stage3_target;
    reg         stage3_ram;
    reg         stage3_half;

    always @(posedge stage3_clk) begin
        stage3_snapshot0   <= snapshot_data0;
        stage3_snapshot1   <= snapshot_data1;
        stage3_coefficient <= readback_data;
        stage3_local       <= stage2_local;
    end

    always @(posedge clk) begin
        stage3_last   <= stage2_last;
        stage3_target <= stage2_target;
        stage3_ram    <= stage2_ram;
        stage3_half   <= stage2_half;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    // Format the word
    wire [127:0] snapshot_word = stage3_ram ? stage3_snapshot1 : stage3_snapshot0;

    always @(*) begin
        case (stage3_target)
            TARGET_COEFFICIENTS: readback_word = {32'd0, stage3_coefficient};
            TARGET_SNAPSHOT:     readback_word = stage3_half ? snapshot_word[127:64] : snapshot_word[63:0];
            default:             readback_word = stage3_local;
        endcase
    end

    assign readback_valid = stage3_valid;
    assign readback_last  = stage3_last;

endmodule
