// RLS engine stand-in for top smoke tests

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
    output reg          engine_idle,
    output reg          calibration_running,
    output reg          init_done,
    output reg          snapshot_read,
    output reg  [7:0]   snapshot_address,
    input  wire [127:0] snapshot_data0,
    input  wire [127:0] snapshot_data1,
    output wire [4:0]   error_index,
    input  wire [21:0]  error_data,
    output wire         covariance0_ce,
    output wire         covariance0_we,
    output wire [7:0]   covariance0_address,
    output wire [63:0]  covariance0_write_data,
    input  wire [63:0]  covariance0_read_data,
    output wire         covariance1_ce,
    output wire         covariance1_we,
    output wire [7:0]   covariance1_address,
    output wire [63:0]  covariance1_write_data,
    input  wire [63:0]  covariance1_read_data,
    output wire         coefficient_ce,
    output wire         coefficient_we,
    output wire [7:0]   coefficient_address,
    output wire [31:0]  coefficient_write_data,
    input  wire [31:0]  coefficient_read_data,
    input  wire         readback_read,
    input  wire [7:0]   readback_address,
    output reg  [31:0]  readback_data,
    output reg          coef_valid,
    output reg  [7:0]   coef_address,
    output reg  [23:0]  coef_data,
    output reg          commit_request,
    output reg          pass_done,
    output reg          row_quiet_skip,
    output reg          row_denominator_reset,
    output reg          row_bound_hold
);

    parameter integer PASS_ENGINE_CYCLES = 120;

    assign error_index            = 5'd0;
    assign covariance0_ce         = 1'b0;
    assign covariance0_we         = 1'b0;
    assign covariance0_address    = 8'd0;
    assign covariance0_write_data = 64'd0;
    assign covariance1_ce         = 1'b0;
    assign covariance1_we         = 1'b0;
    assign covariance1_address    = 8'd0;
    assign covariance1_write_data = 64'd0;
    assign coefficient_ce         = 1'b0;
    assign coefficient_we         = 1'b0;
    assign coefficient_address    = 8'd0;
    assign coefficient_write_data = 32'd0;

    reg [8:0]  init_count;
    reg [15:0] pass_count;
    reg        pass_running;
    reg [15:0] passes_left;

    // Identity band over the coef_ bus, then a commit
    always @(posedge clk) begin
        if (!rst_n) begin
            init_count          <= 9'd0;
            engine_idle         <= 1'b0;
            init_done           <= 1'b0;
            coef_valid          <= 1'b0;
            commit_request      <= 1'b0;
            calibration_running <= 1'b0;
            pass_running        <= 1'b0;
            pass_done           <= 1'b0;
            snapshot_read       <= 1'b0;
            row_quiet_skip        <= 1'b0;
            row_denominator_reset <= 1'b0;
            row_bound_hold        <= 1'b0;
        end else begin
            commit_request <= 1'b0;
            pass_done      <= 1'b0;
            coef_valid     <= 1'b0;
            snapshot_read  <= 1'b0;
            row_quiet_skip <= 1'b0;
            if (!init_done) begin
                init_count <= init_count + 9'd1;
                if (init_count >= 9'd16 && init_count < 9'd272) begin
                    coef_valid   <= init_count[2:0] < 3'd5;
                    coef_address <= init_count[7:0] - 8'd16;
                    coef_data    <= (init_count[2:0] == 3'd2) ? {12'd0, 12'd1024} : 24'd0;
                end
                if (init_count == 9'd276) begin
                    commit_request <= 1'b1;
                    init_done      <= 1'b1;
                    engine_idle    <= 1'b1;
                end
            end
            if (start_valid) begin
                calibration_running <= 1'b1;
                passes_left         <= start_passes;
            end
            if (stop_valid) begin
                passes_left <= 16'd1;
            end
            if (pass_start) begin
                pass_running <= 1'b1;
                pass_count   <= 16'd0;
            end
            if (pass_running) begin
                pass_count <= pass_count + 16'd1;
                if (pass_count == 16'd2) begin
                    snapshot_read    <= 1'b1;
                    snapshot_address <= {pass_slot, 1'b0};
                end
                if (pass_count == 16'd5) begin
                    row_quiet_skip <= 1'b1;
                end
                if (pass_count == PASS_ENGINE_CYCLES - 1) begin
                    commit_request <= 1'b1;
                    pass_done      <= 1'b1;
                    pass_running   <= 1'b0;
                    if (passes_left == 16'd1) begin
                        calibration_running <= 1'b0;
                    end
                    if (passes_left != 16'd0) begin
                        passes_left <= passes_left - 16'd1;
                    end
                end
            end
        end
    end

    // Readback port returns its own address pattern
    always @(posedge clk) begin
        if (readback_read) begin
            readback_data <= {8'h5a, readback_address, 8'ha5, readback_address};
        end
    end

endmodule
