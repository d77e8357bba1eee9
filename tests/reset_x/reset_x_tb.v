// Four-state reset check
`timescale 1ns/1ps

module reset_x_tb;

    reg          clk;
    reg          rst_n;
    reg  [127:0] s_axis_tdata;
    reg          s_axis_tvalid;
    reg          s_axis_tlast;
    reg  [1:0]   s_axis_tuser;
    wire [63:0]  m_axis_tdata;
    wire         m_axis_tvalid;
    wire [1:0]   m_axis_tuser;
    wire [15:0]  scan_out;
    integer      reset_cycles;
    integer      cycle;
    integer      unknown;

    rxbf dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tuser  (m_axis_tuser),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    always #0.4705 clk = ~clk;

    // Control outputs of the top and of every tile
    wire [7:0] tile_psum_valid = {dut.tile7.psum_valid, dut.tile6.psum_valid, dut.tile5.psum_valid, dut.tile4.psum_valid,
                                  dut.tile3.psum_valid, dut.tile2.psum_valid, dut.tile1.psum_valid, dut.tile0.psum_valid};
    wire [7:0] tile_cal_valid  = {dut.tile7.cal_valid, dut.tile6.cal_valid, dut.tile5.cal_valid, dut.tile4.cal_valid,
                                  dut.tile3.cal_valid, dut.tile2.cal_valid, dut.tile1.cal_valid, dut.tile0.cal_valid};
`ifdef RESET_X_NETLIST
    // Engine outputs and pass control registers as found in the netlist
    `include "engine_control.vh"
    `include "pass_control_state.vh"
`else
    wire [5:0] engine_control  = {dut.rls_engine.coef_valid, dut.rls_engine.commit_request, dut.rls_engine.pass_done,
                                  dut.rls_engine.engine_idle, dut.rls_engine.calibration_running, dut.rls_engine.init_done};

    // Reset registers of the pass control
    // running_sampled, engine_idle_sampled and pass_slot have no reset and are left out. The first
    // two follow judged engine outputs a cycle later, and pass_slot stays unknown until the first pass.
    wire [32:0] pass_control_state = {dut.pass_control.pass_active, dut.pass_control.commit_pending,
                                      dut.pass_control.lone_commit, dut.pass_control.pass_start,
                                      dut.pass_control.pass_candidate, dut.pass_control.pass_timing,
                                      dut.pass_control.commit_delay, dut.pass_control.pass_count,
                                      dut.pass_control.pass_cycles};
`endif

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles))
            reset_cycles = 8;
        clk = 1'b0;
        rst_n = 1'bx;
        s_axis_tdata = 128'bx;
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tuser = 2'b00;
        unknown = 0;

        // Hold reset for the minimum length from an unknown state
        @(negedge clk);
        rst_n = (reset_cycles > 0) ? 1'b0 : 1'bx;
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
        $display("reset_x: reset held %0d cycles", reset_cycles);

        // Check every control output in every cycle up to the ready time
        for (cycle = 0; cycle < 320; cycle = cycle + 1) begin
`ifdef RESET_X_NETLIST
            // Sample a netlist at the falling edge, where it holds the values that the RTL shows at
            // the next rising edge. Gate outputs change in the time step of the rising edge, in an
            // order against this block that the simulator does not define.
            if (cycle > 0)
                @(negedge clk);
`else
            @(posedge clk);
`endif
            if (cycle >= 4 && (^{m_axis_tvalid, m_axis_tuser, tile_psum_valid, tile_cal_valid, engine_control,
                                 pass_control_state} === 1'bx)) begin
                if (unknown < 5)
                    $display("reset_x: unknown control output %0d cycles after reset: tvalid %b tuser %b psum %b cal %b engine %b pass %b",
                             cycle, m_axis_tvalid, m_axis_tuser, tile_psum_valid, tile_cal_valid, engine_control,
                             pass_control_state);
                unknown = unknown + 1;
            end
        end

        if (unknown == 0)
            $display("reset_x: PASS, no control output unknown from 4 to 320 cycles after reset");
        else
            $display("reset_x: FAIL, %0d cycles with an unknown control output", unknown);
        $finish;
    end

endmodule
