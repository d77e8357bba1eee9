// RLS calibration engine

module rls_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         param_valid,
    input  wire [7:0]   param_index,
    input  wire [31:0]  param_value,

    input  wire         start_valid,
    input  wire [15:0]  start_passes,
    input  wire         stop_valid,
    input  wire         covariance_reset_valid,
    input  wire         pass_start,
    input  wire [6:0]   pass_slot,

    output wire         engine_idle,
    output reg          calibration_running,
    output reg          init_done,

    output reg          snapshot_read,
    output reg  [7:0]   snapshot_address,
    input  wire [127:0] snapshot_data0,
    input  wire [127:0] snapshot_data1,

    output reg  [4:0]   error_index,
    input  wire [21:0]  error_data,

    output reg          covariance0_ce,
    output reg          covariance0_we,
    output reg  [7:0]   covariance0_address,
    output wire [63:0]  covariance0_write_data,
    input  wire [63:0]  covariance0_read_data,

    output reg          covariance1_ce,
    output reg          covariance1_we,
    output reg  [7:0]   covariance1_address,
    output wire [63:0]  covariance1_write_data,
    input  wire [63:0]  covariance1_read_data,

    output wire         coefficient_ce,
    output wire         coefficient_we,
    output wire [7:0]   coefficient_address,
    output wire [31:0]  coefficient_write_data,
    input  wire [31:0]  coefficient_read_data,

    input  wire         readback_read,
    input  wire [7:0]   readback_address,
    output wire [31:0]  readback_data,

    output reg          coef_valid,
    output reg  [7:0]   coef_address,
    output reg  [23:0]  coef_data,

    output reg          commit_request,
    output reg          pass_done,
    output reg          row_quiet_skip,
    output reg          row_denominator_reset,
    output reg          row_bound_hold
);

    // Parameter reset values
    localparam [24:0] DEFAULT_LAMBDA = 25'd16609444;
    localparam [14:0] DEFAULT_INVERSE_LAMBDA = 15'd16549;
    localparam [26:0] DEFAULT_DELTA = 27'd33554432;
    localparam [17:0] DEFAULT_QUIET_THRESHOLD = 18'd256;
    localparam [26:0] DEFAULT_BOUND = 27'd67108864;

    localparam [24:0] LAMBDA_MIN = 25'd8388608;
    localparam [24:0] LAMBDA_MAX = 25'd16777216;
    localparam [14:0] UNITY_GAIN = 15'd16384;

    localparam [1:0] STATE_INIT = 2'd0;
    localparam [1:0] STATE_IDLE = 2'd1;
    localparam [1:0] STATE_PASS = 2'd2;
    localparam [1:0] STATE_COVARIANCE = 2'd3;

    localparam [2:0] KIND_ENERGY = 3'd0;
    localparam [2:0] KIND_U = 3'd1;
    localparam [2:0] KIND_DENOMINATOR = 3'd2;
    localparam [2:0] KIND_GAIN = 3'd3;
    localparam [2:0] KIND_COEFFICIENT = 3'd4;
    localparam [2:0] KIND_SCALED_GAIN = 3'd5;
    localparam [2:0] KIND_P_FORGET = 3'd6;
    localparam [2:0] KIND_P_OUTER = 3'd7;

    localparam [1:0] PRELOAD_NONE = 2'd0;
    localparam [1:0] PRELOAD_LAMBDA = 2'd1;
    localparam [1:0] PRELOAD_COEFFICIENT = 2'd2;

    // The last covariance write of a pass is in the command register while the
    // sequencer shows slot 9 of period 33, so the pass ends two slots later.
    localparam [6:0] PERIOD_LAST_SLOT = 7'd81;
    localparam [6:0] PASS_END_SLOT = 7'd11;
    localparam [7:0] INIT_LAST = 8'd241;
    localparam [7:0] INIT_COEFFICIENT_FIRST = 8'd80;
    localparam [7:0] COVARIANCE_LAST = 8'd239;

    // Band size
    `include "rxbf_params.vh"
    localparam integer TAP_LOW  = (DIAGONALS == 3) ? 1 : 0;
    localparam integer TAP_HIGH = TAP_LOW + DIAGONALS - 1;

    // Tap t of a row lies inside the array and inside the band that the tiles apply
    function tap_inside;
        input [4:0] row;
        input [2:0] tap;
        begin
            case (tap)
                3'd0: tap_inside = (row >= 5'd2);
                3'd1: tap_inside = (row >= 5'd1);
                3'd2: tap_inside = 1'b1;
                3'd3: tap_inside = (row <= 5'd30);
                default: tap_inside = (row <= 5'd29);
            endcase
            if ((tap < TAP_LOW) || (tap > TAP_HIGH))
                tap_inside = 1'b0;
        end
    endfunction

    // Upper-triangle entry number of taps i <= j
    function [3:0] entry_number;
        input [2:0] low;
        input [2:0] high;
        begin
            case (low)
                3'd0: entry_number = {1'b0, high};
                3'd1: entry_number = 4'd4 + {1'b0, high};
                3'd2: entry_number = 4'd7 + {1'b0, high};
                3'd3: entry_number = 4'd9 + {1'b0, high};
                default: entry_number = 4'd14;
            endcase
        end
    endfunction

    // Parameter registers, on the free clock
    reg [24:0] lambda_setting;
    reg [14:0] inverse_lambda_setting;
    reg [26:0] delta_setting;
    reg [17:0] quiet_threshold_setting;
    reg [26:0] bound_setting;

    always @(posedge clk) begin
        if (!rst_n) begin
            lambda_setting <= DEFAULT_LAMBDA;
            inverse_lambda_setting <= DEFAULT_INVERSE_LAMBDA;
            delta_setting <= DEFAULT_DELTA;
            quiet_threshold_setting <= DEFAULT_QUIET_THRESHOLD;
            bound_setting <= DEFAULT_BOUND;
        end else if (param_valid) begin
            case (param_index)
                8'd0: lambda_setting <= param_value[24:0];
                8'd1: inverse_lambda_setting <= param_value[14:0];
                8'd2: delta_setting <= param_value[26:0];
                8'd3: quiet_threshold_setting <= param_value[17:0];
                8'd4: bound_setting <= param_value[26:0];
                default: begin
                end
            endcase
        end
    end

    // Clock gate
    reg  [1:0] state;
    reg        covariance_reset_pending;
    reg        linger;
    wire       engine_clk;

    wire activity = (state != STATE_IDLE) | start_valid | stop_valid | pass_start
                  | covariance_reset_valid | covariance_reset_pending;

    clock_gate engine_gate (
        .clk         (clk),
        .enable      (~rst_n | activity | linger),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // Keep the clock one cycle after activity so that pulses return low
    always @(posedge engine_clk) begin
        if (!rst_n) begin
            linger <= 1'b0;
        end else begin
            linger <= activity;
        end
    end

    assign engine_idle = (state == STATE_IDLE);

    // Sequencer state
    reg [2:0] prologue;
    reg       in_prologue;
    reg [5:0] period;
    reg [6:0] slot;
    reg [7:0] write_count;
    reg [3:0] covariance_pair;
    reg [3:0] covariance_entry;
    reg [4:0] coefficient_row;
    reg [2:0] coefficient_tap;
    reg [15:0] passes_remaining;
    reg        run_forever;
    reg        stop_pending;
    reg [6:0]  snapshot_slot;

    // Parameters latched for a pass or a covariance reset
    reg [24:0] pass_lambda;
    reg [14:0] pass_inverse_lambda;
    reg [26:0] pass_delta;
    reg [17:0] pass_quiet_threshold;
    reg [26:0] pass_bound;

    wire accept_pass = pass_start & calibration_running & (state == STATE_IDLE);
    wire start_covariance = (state == STATE_IDLE) & ~accept_pass
                          & (covariance_reset_valid | covariance_reset_pending);
    wire pass_end = (state == STATE_PASS) & ~in_prologue & (period == 6'd33)
                  & (slot == PASS_END_SLOT);

    wire [24:0] clamped_lambda = (lambda_setting < LAMBDA_MIN) ? LAMBDA_MIN
                               : (lambda_setting > LAMBDA_MAX) ? LAMBDA_MAX
                               : lambda_setting;

    always @(posedge engine_clk) begin
        if (!rst_n) begin
            pass_lambda <= DEFAULT_LAMBDA;
            pass_inverse_lambda <= DEFAULT_INVERSE_LAMBDA;
            pass_delta <= DEFAULT_DELTA;
            pass_quiet_threshold <= DEFAULT_QUIET_THRESHOLD;
            pass_bound <= DEFAULT_BOUND;
        end else if (accept_pass | start_covariance) begin
            pass_lambda <= clamped_lambda;
            pass_inverse_lambda <= inverse_lambda_setting;
            pass_delta <= delta_setting;
            pass_quiet_threshold <= quiet_threshold_setting;
            pass_bound <= bound_setting;
        end
    end

    // Main state machine
    always @(posedge engine_clk) begin
        if (!rst_n) begin
            state <= STATE_INIT;
            write_count <= 8'd0;
            in_prologue <= 1'b0;
            prologue <= 3'd0;
            period <= 6'd0;
            slot <= 7'd0;
            init_done <= 1'b0;
            pass_done <= 1'b0;
        end else begin
            pass_done <= 1'b0;
            case (state)
                STATE_INIT: begin
                    write_count <= write_count + 8'd1;
                    if (write_count == INIT_LAST) begin
                        state <= STATE_IDLE;
                        init_done <= 1'b1;
                    end
                end
                STATE_COVARIANCE: begin
                    write_count <= write_count + 8'd1;
                    if (write_count == COVARIANCE_LAST) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_PASS: begin
                    if (in_prologue) begin
                        prologue <= prologue + 3'd1;
                        if (prologue == 3'd4) begin
                            in_prologue <= 1'b0;
                            period <= 6'd0;
                            slot <= 7'd0;
                        end
                    end else if (pass_end) begin
                        state <= STATE_IDLE;
                        pass_done <= 1'b1;
                    end else if (slot == PERIOD_LAST_SLOT) begin
                        slot <= 7'd0;
                        period <= period + 6'd1;
                    end else begin
                        slot <= slot + 7'd1;
                    end
                end
                default: begin
                    if (accept_pass) begin
                        state <= STATE_PASS;
                        in_prologue <= 1'b1;
                        prologue <= 3'd0;
                    end else if (start_covariance) begin
                        state <= STATE_COVARIANCE;
                        write_count <= 8'd0;
                    end
                end
            endcase
        end
    end

    always @(posedge engine_clk) begin
        if (accept_pass) begin
            snapshot_slot <= pass_slot;
        end
    end

    // Covariance reset requests wait for the engine to be idle
    always @(posedge engine_clk) begin
        if (!rst_n) begin
            covariance_reset_pending <= 1'b0;
        end else if (start_covariance) begin
            covariance_reset_pending <= 1'b0;
        end else if (covariance_reset_valid) begin
            covariance_reset_pending <= 1'b1;
        end
    end

    // Calibration run control
    always @(posedge engine_clk) begin
        if (!rst_n) begin
            calibration_running <= 1'b0;
            passes_remaining <= 16'd0;
            run_forever <= 1'b0;
            stop_pending <= 1'b0;
        end else if (start_valid) begin
            // A pass that ends in this cycle counts as the first of the new passes
            run_forever <= (start_passes == 16'd0);
            stop_pending <= 1'b0;
            if (pass_end & (start_passes != 16'd0)) begin
                calibration_running <= (start_passes != 16'd1);
                passes_remaining <= start_passes - 16'd1;
            end else begin
                calibration_running <= 1'b1;
                passes_remaining <= start_passes;
            end
        end else if (stop_valid & ((state != STATE_PASS) | pass_end)) begin
            calibration_running <= 1'b0;
            stop_pending <= 1'b0;
        end else if (stop_valid) begin
            stop_pending <= 1'b1;
        end else if (pass_end) begin
            if (stop_pending) begin
                calibration_running <= 1'b0;
                stop_pending <= 1'b0;
            end else if (~run_forever) begin
                passes_remaining <= passes_remaining - 16'd1;
                if (passes_remaining <= 16'd1) begin
                    calibration_running <= 1'b0;
                end
            end
        end
    end

    // Rows in flight: the front row starts in this period, the back row ends
    wire        in_pass = (state == STATE_PASS) & ~in_prologue;
    wire        front_active = in_pass & (period <= 6'd31);
    wire        back_active = in_pass & (period >= 6'd1) & (period <= 6'd32);
    wire [4:0]  front_row = period[4:0];
    wire [5:0]  back_period = period - 6'd1;
    wire [4:0]  back_row = back_period[4:0];

    // Front row flags, handed to the back row at the period boundary
    reg         quiet_front;
    reg         reset_front;
    reg         hold_front;
    reg         quiet_back;
    reg         reset_back;
    reg  [14:0] row_gain_back;
    reg  [3:0]  outer_shift_back;
    reg  [27:0] magnitude_even;
    reg  [27:0] magnitude_odd;

    // Block-floating shift of u: bits above 14 in the largest component
    function [3:0] outer_shift;
        input [27:0] magnitude;
        integer position;
        reg [4:0] width;
        begin
            width = 5'd0;
            for (position = 0; position < 28; position = position + 1) begin
                if (magnitude[position]) begin
                    width = position + 1;
                end
            end
            if (width > 5'd14) begin
                outer_shift = width - 5'd14;
            end else begin
                outer_shift = 4'd0;
            end
        end
    endfunction

    wire boundary = in_pass & (slot == 7'd0);
    wire handover = boundary & back_active;
    wire [27:0] handover_magnitude = back_row[0] ? magnitude_odd : magnitude_even;

    always @(posedge engine_clk) begin
        if (handover) begin
            quiet_back <= quiet_front;
            reset_back <= reset_front;
            row_gain_back <= hold_front ? UNITY_GAIN : pass_inverse_lambda;
            outer_shift_back <= outer_shift(handover_magnitude);
        end
    end

    always @(posedge engine_clk) begin
        if (boundary) begin
            error_index <= back_row;
        end
    end

    // Row outcome events
    always @(posedge engine_clk) begin
        if (!rst_n) begin
            row_quiet_skip <= 1'b0;
            row_denominator_reset <= 1'b0;
            row_bound_hold <= 1'b0;
        end else begin
            row_quiet_skip <= handover & quiet_front;
            row_denominator_reset <= handover & ~quiet_front & reset_front;
            row_bound_hold <= handover & ~quiet_front & ~reset_front & hold_front;
        end
    end

    // Schedule decode, one cycle ahead of issue, and two cycles ahead for reads
    wire       read_valid;
    wire [2:0] read_kind;
    wire [2:0] read_i;
    wire [2:0] read_j;

    wire       decoded_valid;
    wire [2:0] decoded_kind;
    wire [2:0] decoded_i;
    wire [2:0] decoded_j;
    wire       decoded_first;
    wire       decoded_last;

    rls_schedule issue_schedule (
        .slot         (slot),
        .front_active (front_active),
        .back_active  (back_active),
        .valid        (decoded_valid),
        .kind         (decoded_kind),
        .index_i      (decoded_i),
        .index_j      (decoded_j),
        .first        (decoded_first),
        .last         (decoded_last)
    );

    wire [4:0] divider_exponent;
    wire [15:0] divider_mantissa;

    wire decoded_front = (decoded_kind == KIND_ENERGY) | (decoded_kind == KIND_U)
                       | (decoded_kind == KIND_DENOMINATOR);
    wire [4:0] decoded_row = decoded_front ? front_row : back_row;
    wire [2:0] decoded_low = (decoded_i <= decoded_j) ? decoded_i : decoded_j;
    wire [2:0] decoded_high = (decoded_i <= decoded_j) ? decoded_j : decoded_i;
    wire [5:0] gain_shift = 6'd33 - {1'b0, divider_exponent};

    reg [4:0] decoded_shift;
    reg [1:0] decoded_preload;
    reg [1:0] decoded_round;

    always @(*) begin
        decoded_shift = 5'd8;
        decoded_preload = PRELOAD_NONE;
        decoded_round = 2'd0;
        case (decoded_kind)
            KIND_ENERGY: begin
                decoded_shift = 5'd0;
            end
            KIND_U: begin
                decoded_shift = 5'd15;
                decoded_round = 2'd1;
            end
            KIND_DENOMINATOR: begin
                decoded_shift = 5'd17;
                decoded_preload = PRELOAD_LAMBDA;
            end
            KIND_GAIN: begin
                decoded_shift = gain_shift[4:0];
            end
            KIND_COEFFICIENT: begin
                decoded_shift = 5'd14;
                decoded_preload = PRELOAD_COEFFICIENT;
                decoded_round = 2'd2;
            end
            KIND_P_OUTER: begin
                decoded_shift = {1'b0, outer_shift_back};
            end
            default: begin
                decoded_shift = 5'd8;
            end
        endcase
    end

    // Control word carried down the pipeline
    localparam CONTROL_WIDTH = 36;
    localparam FIELD_KIND = 33;
    localparam FIELD_I = 30;
    localparam FIELD_J = 27;
    localparam FIELD_ENTRY = 23;
    localparam FIELD_ROW = 18;
    localparam FIELD_FIRST = 17;
    localparam FIELD_LAST = 16;
    localparam FIELD_QUIET = 15;
    localparam FIELD_RESET = 14;
    localparam FIELD_OUTSIDE = 13;
    localparam FIELD_DIAGONAL = 12;
    localparam FIELD_SHIFT = 7;
    localparam FIELD_NEGATE_RE = 6;
    localparam FIELD_NEGATE_IM = 5;
    localparam FIELD_ZERO = 4;
    localparam FIELD_PRELOAD = 2;
    localparam FIELD_ROUND = 0;

    wire decoded_outside = ~(tap_inside(decoded_row, decoded_i) & tap_inside(decoded_row, decoded_j));
    wire decoded_negate_re = (decoded_kind == KIND_P_OUTER);
    wire decoded_negate_im = (decoded_kind == KIND_P_OUTER) | (decoded_kind == KIND_COEFFICIENT)
                           | ((decoded_kind == KIND_U) & (decoded_i > decoded_j));
    wire decoded_zero = (decoded_kind == KIND_COEFFICIENT) & (quiet_back | reset_back);

    wire [CONTROL_WIDTH-1:0] decoded_control = {
        decoded_kind,
        decoded_i,
        decoded_j,
        entry_number(decoded_low, decoded_high),
        decoded_row,
        decoded_first,
        decoded_last,
        quiet_back,
        reset_back,
        decoded_outside,
        (decoded_i == decoded_j),
        decoded_shift,
        decoded_negate_re,
        decoded_negate_im,
        decoded_zero,
        decoded_preload,
        decoded_round
    };

    reg [CONTROL_WIDTH-1:0] control [0:9];
    reg [9:0]               control_valid;
    integer stage;

    always @(posedge engine_clk) begin
        control[0] <= decoded_control;
        for (stage = 1; stage < 10; stage = stage + 1) begin
            control[stage] <= control[stage - 1];
        end
    end

    always @(posedge engine_clk) begin
        if (!rst_n) begin
            control_valid <= 10'd0;
        end else begin
            control_valid <= {control_valid[8:0], decoded_valid};
        end
    end

    // Issue stage fields
    wire [2:0] issue_kind = control[0][FIELD_KIND +: 3];
    wire [2:0] issue_i = control[0][FIELD_I +: 3];
    wire [2:0] issue_j = control[0][FIELD_J +: 3];
    wire [4:0] issue_row = control[0][FIELD_ROW +: 5];
    wire       issue_valid = control_valid[0];

    // Operand storage
    reg signed [7:0]  sample_re [0:4];
    reg signed [7:0]  sample_im [0:4];
    reg signed [27:0] u_even_re [0:4];
    reg signed [27:0] u_even_im [0:4];
    reg signed [27:0] u_odd_re [0:4];
    reg signed [27:0] u_odd_im [0:4];
    reg signed [27:0] gain_re [0:4];
    reg signed [27:0] gain_im [0:4];
    reg        [55:0] covariance_data;
    reg signed [21:0] error_value;
    reg signed [15:0] outer_re;
    reg signed [15:0] outer_conjugate_im;
    reg signed [11:0] error_conjugate_im;
    reg signed [31:0] denominator;
    reg               denominator_ready;
    reg signed [15:0] coefficient_old_re;
    reg signed [15:0] coefficient_old_im;

    // Conjugates are formed as the values are registered, off the operand path
    always @(posedge engine_clk) begin
        error_value <= error_data;
        error_conjugate_im <= -$signed(error_data[21:11]);
        coefficient_old_re <= coefficient_read_data[15:0];
        coefficient_old_im <= coefficient_read_data[31:16];
    end

    // Operand select
    wire signed [27:0] covariance_re = covariance_data[27:0];
    wire signed [27:0] covariance_im = covariance_data[55:28];
    wire signed [27:0] u_issue_re = issue_row[0] ? u_odd_re[issue_i] : u_even_re[issue_i];
    wire signed [27:0] u_issue_im = issue_row[0] ? u_odd_im[issue_i] : u_even_im[issue_i];

    // A band of fewer than five diagonals takes a zero regressor entry for the taps it lacks
    wire band_i = (DIAGONALS == 5) | ((issue_i >= TAP_LOW) & (issue_i <= TAP_HIGH));
    wire band_j = (DIAGONALS == 5) | ((issue_j >= TAP_LOW) & (issue_j <= TAP_HIGH));
    wire signed [7:0]  sample_i_re = band_i ? sample_re[issue_i] : 8'sd0;
    wire signed [7:0]  sample_i_im = band_i ? sample_im[issue_i] : 8'sd0;
    wire signed [7:0]  sample_j_re = band_j ? sample_re[issue_j] : 8'sd0;
    wire signed [7:0]  sample_j_im = band_j ? sample_im[issue_j] : 8'sd0;
    wire signed [10:0] error_re = error_value[10:0];

    reg signed [27:0] operand_a_re;
    reg signed [27:0] operand_a_im;
    reg signed [15:0] operand_b_re;
    reg signed [15:0] operand_b_im;

    always @(posedge engine_clk) begin
        case (issue_kind)
            KIND_ENERGY: begin
                operand_a_re <= sample_i_re;
                operand_a_im <= sample_i_im;
                operand_b_re <= sample_i_re;
                operand_b_im <= -sample_i_im;
            end
            KIND_U: begin
                operand_a_re <= covariance_re;
                operand_a_im <= covariance_im;
                operand_b_re <= sample_j_re;
                operand_b_im <= (issue_i > issue_j) ? -sample_j_im : sample_j_im;
            end
            KIND_DENOMINATOR: begin
                operand_a_re <= u_issue_re;
                operand_a_im <= u_issue_im;
                operand_b_re <= sample_i_re;
                operand_b_im <= -sample_i_im;
            end
            KIND_GAIN: begin
                operand_a_re <= u_issue_re;
                operand_a_im <= u_issue_im;
                operand_b_re <= divider_mantissa;
                operand_b_im <= 16'sd0;
            end
            KIND_COEFFICIENT: begin
                operand_a_re <= gain_re[issue_i];
                operand_a_im <= gain_im[issue_i];
                operand_b_re <= error_re;
                operand_b_im <= error_conjugate_im;
            end
            KIND_P_FORGET: begin
                operand_a_re <= covariance_re;
                operand_a_im <= covariance_im;
                operand_b_re <= {1'b0, row_gain_back};
                operand_b_im <= 16'sd0;
            end
            KIND_P_OUTER: begin
                operand_a_re <= gain_re[issue_i];
                operand_a_im <= gain_im[issue_i];
                operand_b_re <= outer_re;
                operand_b_im <= outer_conjugate_im;
            end
            default: begin
                operand_a_re <= gain_re[issue_i];
                operand_a_im <= gain_im[issue_i];
                operand_b_re <= {1'b0, row_gain_back};
                operand_b_im <= 16'sd0;
            end
        endcase
    end

    // Bound guard on the diagonal entries read for u
    always @(posedge engine_clk) begin
        if (boundary) begin
            hold_front <= 1'b0;
        end else if (issue_valid & (issue_kind == KIND_U) & (issue_i == issue_j)
                     & tap_inside(issue_row, issue_i)
                     & (covariance_re > $signed({1'b0, pass_bound}))) begin
            hold_front <= 1'b1;
        end
    end

    // Short u for the outer product: selected two slots ahead of issue with
    // the covariance read, shifted as the forget step is decoded, rounded as
    // it issues and ready for the outer product one cycle later
    function [17:0] shift_short;
        input [27:0] value;
        input [3:0]  shift;
        reg   [27:0] shifted;
        reg   [27:0] below;
        reg          guard;
        reg          sticky;
        begin
            shifted = $signed(value) >>> shift;
            below = value << (5'd28 - {1'b0, shift});
            guard = (shift != 4'd0) & below[27];
            sticky = |below[26:0];
            shift_short = {shifted[15:0], guard, sticky};
        end
    endfunction

    reg [27:0] u_outer_re;
    reg [27:0] u_outer_im;

    always @(posedge engine_clk) begin
        if (read_kind == KIND_P_FORGET) begin
            u_outer_re <= back_row[0] ? u_odd_re[read_j] : u_even_re[read_j];
            u_outer_im <= back_row[0] ? u_odd_im[read_j] : u_even_im[read_j];
        end
    end

    wire [17:0] short_fields_re = shift_short(u_outer_re, outer_shift_back);
    wire [17:0] short_fields_im = shift_short(u_outer_im, outer_shift_back);

    reg [15:0] short_re;
    reg [15:0] short_im;
    reg        short_round_re;
    reg        short_round_im;

    always @(posedge engine_clk) begin
        if (decoded_kind == KIND_P_FORGET) begin
            short_re <= short_fields_re[17:2];
            short_im <= short_fields_im[17:2];
            short_round_re <= short_fields_re[1] & (short_fields_re[0] | short_fields_re[2]);
            short_round_im <= short_fields_im[1] & (short_fields_im[0] | short_fields_im[2]);
        end
    end

    // The conjugate is -(v + round) = NOT v + (1 - round)
    always @(posedge engine_clk) begin
        if (issue_kind == KIND_P_FORGET) begin
            outer_re <= short_re + {15'd0, short_round_re};
            outer_conjugate_im <= ~short_im + {15'd0, ~short_round_im};
        end
    end

    // Multiplier and accumulator
    wire signed [44:0] product_re;
    wire signed [44:0] product_im;

    rls_multiplier multiplier (
        .clk        (engine_clk),
        .a_re       (operand_a_re),
        .a_im       (operand_a_im),
        .b_re       (operand_b_re),
        .b_im       (operand_b_im),
        .product_re (product_re),
        .product_im (product_im)
    );

    // Aligner controls come from stage 6, accumulate from 7, round from 8
    wire [CONTROL_WIDTH-1:0] align_control = control[6];
    wire [CONTROL_WIDTH-1:0] accumulate_control = control[7];
    wire [CONTROL_WIDTH-1:0] round_control = control[8];
    wire [CONTROL_WIDTH-1:0] write_control = control[9];

    wire [1:0] round_width_select = (round_control[FIELD_KIND +: 3] == KIND_DENOMINATOR) ? 2'd1
                                  : (round_control[FIELD_KIND +: 3] == KIND_COEFFICIENT) ? 2'd2
                                  : 2'd0;

    wire signed [57:0] lambda_preload = {11'd0, pass_lambda, 22'd0};
    wire signed [57:0] coefficient_preload_re = {{10{coefficient_old_re[15]}}, coefficient_old_re, 32'd0};
    wire signed [57:0] coefficient_preload_im = {{10{coefficient_old_im[15]}}, coefficient_old_im, 32'd0};

    wire signed [57:0] preload_re = (accumulate_control[FIELD_PRELOAD +: 2] == PRELOAD_LAMBDA) ? lambda_preload
                                  : (accumulate_control[FIELD_PRELOAD +: 2] == PRELOAD_COEFFICIENT) ? coefficient_preload_re
                                  : 58'sd0;
    wire signed [57:0] preload_im = (accumulate_control[FIELD_PRELOAD +: 2] == PRELOAD_COEFFICIENT) ? coefficient_preload_im
                                  : 58'sd0;

    wire signed [57:0] accumulator_sum;
    wire signed [35:0] result_re;
    wire signed [35:0] result_im;

    rls_accumulator accumulator (
        .clk            (engine_clk),
        .product_re     (product_re),
        .product_im     (product_im),
        .shift          (align_control[FIELD_SHIFT +: 5]),
        .negate_re      (align_control[FIELD_NEGATE_RE]),
        .negate_im      (align_control[FIELD_NEGATE_IM]),
        .zero_product   (align_control[FIELD_ZERO]),
        .first          (accumulate_control[FIELD_FIRST]),
        .preload_re     (preload_re),
        .preload_im     (preload_im),
        .round_position (round_control[FIELD_ROUND +: 2]),
        .saturate_width (round_width_select),
        .sum_re         (accumulator_sum),
        .result_re      (result_re),
        .result_im      (result_im)
    );

    // Quiet guard on the energy sum
    always @(posedge engine_clk) begin
        if (control_valid[8] & (round_control[FIELD_KIND +: 3] == KIND_ENERGY) & round_control[FIELD_LAST]) begin
            quiet_front <= (accumulator_sum < $signed({40'd0, pass_quiet_threshold}));
        end
    end

    // Write back
    wire       write_valid = control_valid[9];
    wire [2:0] write_kind = write_control[FIELD_KIND +: 3];
    wire [2:0] write_i = write_control[FIELD_I +: 3];
    wire [3:0] write_entry = write_control[FIELD_ENTRY +: 4];
    wire [4:0] write_row = write_control[FIELD_ROW +: 5];
    wire       write_last = write_control[FIELD_LAST];
    wire       write_quiet = write_control[FIELD_QUIET];
    wire       write_reset = write_control[FIELD_RESET];
    wire       write_outside = write_control[FIELD_OUTSIDE];
    wire       write_diagonal = write_control[FIELD_DIAGONAL];

    wire u_write = write_valid & (write_kind == KIND_U) & write_last;
    wire gain_write = write_valid & ((write_kind == KIND_GAIN) | (write_kind == KIND_SCALED_GAIN));
    wire coefficient_write = write_valid & (write_kind == KIND_COEFFICIENT);
    wire covariance_write = write_valid & (write_kind == KIND_P_OUTER);
    wire [27:0] result_magnitude = (result_re[27:0] ^ {28{result_re[27]}})
                                 | (result_im[27:0] ^ {28{result_im[27]}});

    always @(posedge engine_clk) begin
        if (u_write & ~write_row[0]) begin
            u_even_re[write_i] <= result_re[27:0];
            u_even_im[write_i] <= result_im[27:0];
        end
        if (u_write & write_row[0]) begin
            u_odd_re[write_i] <= result_re[27:0];
            u_odd_im[write_i] <= result_im[27:0];
        end
        if (gain_write) begin
            gain_re[write_i] <= result_re[27:0];
            gain_im[write_i] <= result_im[27:0];
        end
    end

    // Magnitude of the front row's u, cleared as the row starts
    always @(posedge engine_clk) begin
        if (boundary & ~front_row[0]) begin
            magnitude_even <= 28'd0;
        end else if (u_write & ~write_row[0]) begin
            magnitude_even <= magnitude_even | result_magnitude;
        end
        if (boundary & front_row[0]) begin
            magnitude_odd <= 28'd0;
        end else if (u_write & write_row[0]) begin
            magnitude_odd <= magnitude_odd | result_magnitude;
        end
    end

    // Denominator and its guard
    always @(posedge engine_clk) begin
        if (write_valid & (write_kind == KIND_DENOMINATOR) & write_last) begin
            denominator <= result_re[31:0];
        end
    end

    always @(posedge engine_clk) begin
        if (!rst_n) begin
            denominator_ready <= 1'b0;
        end else begin
            denominator_ready <= write_valid & (write_kind == KIND_DENOMINATOR) & write_last;
        end
    end

    always @(posedge engine_clk) begin
        if (denominator_ready) begin
            reset_front <= (denominator < $signed({7'd0, pass_lambda}));
        end
    end

    rls_divider divider (
        .clk         (engine_clk),
        .rst_n       (rst_n),
        .start       (denominator_ready),
        .denominator (denominator),
        .mantissa    (divider_mantissa),
        .exponent    (divider_exponent)
    );

    // Snapshot fetch: x window shifts by one element per row
    reg        fetch_valid;
    reg        fetch_zero;
    reg [4:0]  fetch_element;
    reg [1:0]  window_valid;
    reg [1:0]  window_zero;
    reg [3:0]  window_lane_first;
    reg [3:0]  window_lane_second;

    wire [5:0] next_element = {1'b0, front_row} + 6'd3;
    wire       prologue_fetch = (state == STATE_PASS) & in_prologue;
    wire       period_fetch = front_active & (slot == 7'd60);

    always @(*) begin
        fetch_valid = prologue_fetch | period_fetch;
        fetch_zero = 1'b0;
        fetch_element = 5'd0;
        if (prologue_fetch) begin
            fetch_zero = (prologue < 3'd2);
            fetch_element = {2'd0, prologue} - 5'd2;
        end else begin
            fetch_zero = next_element[5];
            fetch_element = next_element[4:0];
        end
    end

    always @(posedge engine_clk) begin
        if (!rst_n) begin
            snapshot_read <= 1'b0;
            window_valid <= 2'd0;
        end else begin
            snapshot_read <= fetch_valid & ~fetch_zero;
            window_valid <= {window_valid[0], fetch_valid};
        end
    end

    always @(posedge engine_clk) begin
        snapshot_address <= {snapshot_slot, fetch_element[0]};
        window_zero <= {window_zero[0], fetch_zero};
        window_lane_first <= {fetch_element[1], fetch_element[4:2]};
        window_lane_second <= window_lane_first;
    end

    // Select the lane of the fetched element: RAM by beat bit 1, lane by element / 4
    wire [127:0] window_word = window_lane_second[3] ? snapshot_data1 : snapshot_data0;
    wire [15:0]  window_lane = window_word[{window_lane_second[2:0], 4'd0} +: 16];
    wire [15:0]  window_sample = window_zero[1] ? 16'd0 : window_lane;
    integer tap;

    always @(posedge engine_clk) begin
        if (window_valid[1]) begin
            for (tap = 0; tap < 4; tap = tap + 1) begin
                sample_re[tap] <= sample_re[tap + 1];
                sample_im[tap] <= sample_im[tap + 1];
            end
            sample_re[4] <= window_sample[7:0];
            sample_im[4] <= window_sample[15:8];
        end
    end

    // Covariance SRAM reads, two cycles ahead of the operand
    rls_schedule read_schedule (
        .slot         (slot + 7'd2),
        .front_active (front_active),
        .back_active  (back_active),
        .valid        (read_valid),
        .kind         (read_kind),
        .index_i      (read_i),
        .index_j      (read_j),
        .first        (),
        .last         ()
    );

    wire       read_u = read_valid & (read_kind == KIND_U);
    wire       read_forget = read_valid & (read_kind == KIND_P_FORGET);
    wire [4:0] read_row = read_u ? front_row : back_row;
    wire [2:0] read_low = (read_i <= read_j) ? read_i : read_j;
    wire [2:0] read_high = (read_i <= read_j) ? read_j : read_i;
    wire [7:0] read_address = {read_row[4:1], entry_number(read_low, read_high)};
    wire       read_request = read_u | read_forget;

    // Initialisation and covariance reset sweep
    wire sweep_covariance = ((state == STATE_INIT) | (state == STATE_COVARIANCE))
                          & (write_count <= COVARIANCE_LAST);
    wire sweep_coefficient = (state == STATE_INIT) & (write_count >= INIT_COEFFICIENT_FIRST)
                           & (write_count <= COVARIANCE_LAST);
    wire [2:0] sweep_tap = (covariance_entry == 4'd0) ? 3'd0
                         : (covariance_entry == 4'd5) ? 3'd1
                         : (covariance_entry == 4'd9) ? 3'd2
                         : (covariance_entry == 4'd12) ? 3'd3
                         : 3'd4;
    wire sweep_diagonal = (covariance_entry == 4'd0) | (covariance_entry == 4'd5)
                        | (covariance_entry == 4'd9) | (covariance_entry == 4'd12)
                        | (covariance_entry == 4'd14);

    always @(posedge engine_clk) begin
        if (!rst_n | ~sweep_covariance) begin
            covariance_pair <= 4'd0;
            covariance_entry <= 4'd0;
        end else if (covariance_entry == 4'd14) begin
            covariance_entry <= 4'd0;
            covariance_pair <= covariance_pair + 4'd1;
        end else begin
            covariance_entry <= covariance_entry + 4'd1;
        end
    end

    always @(posedge engine_clk) begin
        if (~sweep_coefficient) begin
            coefficient_row <= 5'd0;
            coefficient_tap <= 3'd0;
        end else if (coefficient_tap == 3'd4) begin
            coefficient_tap <= 3'd0;
            coefficient_row <= coefficient_row + 5'd1;
        end else begin
            coefficient_tap <= coefficient_tap + 3'd1;
        end
    end

    // Covariance SRAM commands
    reg        covariance0_delta;
    reg        covariance1_delta;
    reg [63:0] covariance_write_value;
    reg [1:0]  read_parity;

    wire [31:0] delta_word = {5'd0, pass_delta};
    wire [63:0] delta_entry = {32'd0, delta_word};

    wire signed [27:0] written_re = write_reset ? ((write_diagonal & ~write_outside) ? $signed({1'b0, pass_delta}) : 28'sd0)
                                  : write_outside ? 28'sd0
                                  : result_re[27:0];
    wire signed [27:0] written_im = (write_reset | write_outside | write_diagonal) ? 28'sd0
                                  : result_im[27:0];

    always @(posedge engine_clk) begin
        if (!rst_n) begin
            covariance0_ce <= 1'b0;
            covariance0_we <= 1'b0;
            covariance1_ce <= 1'b0;
            covariance1_we <= 1'b0;
            covariance0_delta <= 1'b0;
            covariance1_delta <= 1'b0;
        end else if (sweep_covariance) begin
            covariance0_ce <= 1'b1;
            covariance0_we <= 1'b1;
            covariance1_ce <= 1'b1;
            covariance1_we <= 1'b1;
            covariance0_delta <= sweep_diagonal & tap_inside({covariance_pair, 1'b0}, sweep_tap);
            covariance1_delta <= sweep_diagonal & tap_inside({covariance_pair, 1'b1}, sweep_tap);
        end else if (covariance_write) begin
            covariance0_ce <= ~write_row[0] & ~write_quiet;
            covariance0_we <= ~write_row[0] & ~write_quiet;
            covariance1_ce <= write_row[0] & ~write_quiet;
            covariance1_we <= write_row[0] & ~write_quiet;
            covariance0_delta <= 1'b0;
            covariance1_delta <= 1'b0;
        end else begin
            covariance0_ce <= read_request & ~read_row[0];
            covariance0_we <= 1'b0;
            covariance1_ce <= read_request & read_row[0];
            covariance1_we <= 1'b0;
            covariance0_delta <= 1'b0;
            covariance1_delta <= 1'b0;
        end
    end

    always @(posedge engine_clk) begin
        if (sweep_covariance) begin
            covariance0_address <= {covariance_pair, covariance_entry};
            covariance1_address <= {covariance_pair, covariance_entry};
            covariance_write_value <= 64'd0;
        end else if (covariance_write) begin
            covariance0_address <= {write_row[4:1], write_entry};
            covariance1_address <= {write_row[4:1], write_entry};
            covariance_write_value <= {{4{written_im[27]}}, written_im, {4{written_re[27]}}, written_re};
        end else begin
            covariance0_address <= read_address;
            covariance1_address <= read_address;
        end
    end

    assign covariance0_write_data = covariance0_delta ? delta_entry : covariance_write_value;
    assign covariance1_write_data = covariance1_delta ? delta_entry : covariance_write_value;

    // Covariance read data, registered before use
    always @(posedge engine_clk) begin
        read_parity <= {read_parity[0], read_row[0]};
        if (read_parity[1]) begin
            covariance_data <= {covariance1_read_data[59:32], covariance1_read_data[27:0]};
        end else begin
            covariance_data <= {covariance0_read_data[59:32], covariance0_read_data[27:0]};
        end
    end

    // Coefficient SRAM commands and the coef_ bus
    reg        coefficient_command_ce;
    reg        coefficient_command_we;
    reg        coefficient_emit;
    reg [7:0]  coefficient_command_address;
    reg [31:0] coefficient_command_data;

    wire coefficient_read = back_active & (slot >= 7'd42) & (slot <= 7'd46);
    wire [6:0] coefficient_read_offset = slot - 7'd42;
    wire [2:0] coefficient_read_tap = coefficient_read_offset[2:0];
    wire coefficient_skip = write_quiet | write_reset;
    wire [15:0] coefficient_new_re = (write_outside & ~coefficient_skip) ? 16'd0 : result_re[15:0];
    wire [15:0] coefficient_new_im = (write_outside & ~coefficient_skip) ? 16'd0 : result_im[15:0];

    always @(posedge engine_clk) begin
        if (!rst_n) begin
            coefficient_command_ce <= 1'b0;
            coefficient_command_we <= 1'b0;
            coefficient_emit <= 1'b0;
        end else if (sweep_coefficient) begin
            coefficient_command_ce <= 1'b1;
            coefficient_command_we <= 1'b1;
            coefficient_emit <= 1'b1;
        end else if (coefficient_write) begin
            coefficient_command_ce <= ~coefficient_skip;
            coefficient_command_we <= ~coefficient_skip;
            coefficient_emit <= 1'b1;
        end else begin
            coefficient_command_ce <= coefficient_read;
            coefficient_command_we <= 1'b0;
            coefficient_emit <= 1'b0;
        end
    end

    always @(posedge engine_clk) begin
        if (sweep_coefficient) begin
            coefficient_command_address <= {coefficient_row, coefficient_tap};
            coefficient_command_data <= (coefficient_tap == 3'd2) ? 32'h0000_4000 : 32'd0;
        end else if (coefficient_write) begin
            coefficient_command_address <= {write_row, write_i};
            coefficient_command_data <= {coefficient_new_im, coefficient_new_re};
        end else begin
            coefficient_command_address <= {back_row, coefficient_read_tap};
        end
    end

    // Readback reaches the SRAM directly while the engine is idle or resets the covariance,
    // which never uses coefficient_ram
    wire readback_access = readback_read & (engine_idle | (state == STATE_COVARIANCE));

    assign coefficient_ce = coefficient_command_ce | readback_access;
    assign coefficient_we = coefficient_command_we & ~readback_access;
    assign coefficient_address = readback_access ? readback_address : coefficient_command_address;
    assign coefficient_write_data = coefficient_command_data;
    assign readback_data = coefficient_read_data;

    // Tile coefficient: round half to even from Q14 to Q10, saturate to 12 bits
    function [11:0] tile_value;
        input [15:0] value;
        reg   [12:0] rounded;
        reg          round_up;
        begin
            round_up = value[3] & ((|value[2:0]) | value[4]);
            rounded = {value[15], value[15:4]} + {12'd0, round_up};
            if (~rounded[12] & rounded[11]) begin
                tile_value = 12'h7FF;
            end else begin
                tile_value = rounded[11:0];
            end
        end
    endfunction

    always @(posedge engine_clk) begin
        if (!rst_n) begin
            coef_valid <= 1'b0;
            commit_request <= 1'b0;
        end else begin
            coef_valid <= coefficient_emit;
            commit_request <= coef_valid & (coef_address == 8'hFC);
        end
    end

    always @(posedge engine_clk) begin
        if (coefficient_emit) begin
            coef_address <= coefficient_command_address;
            coef_data <= {tile_value(coefficient_command_data[31:16]), tile_value(coefficient_command_data[15:0])};
        end
    end

endmodule
