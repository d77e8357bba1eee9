// RLS engine unit testbench

`timescale 1ns / 1ps

module rls_tb;

    localparam MAX_COMMANDS = 128;
    localparam MAX_PASSES = 32;
    localparam MAX_IMAGES = 32;
    localparam INIT_LIMIT = 280;
    localparam PASS_LIMIT = 2850;

    localparam OP_PARAM = 8'h01;
    localparam OP_POKE = 8'h02;
    localparam OP_PASS = 8'h03;
    localparam OP_COVARIANCE_RESET = 8'h04;
    localparam OP_CHECK = 8'h05;
    localparam OP_READBACK = 8'h06;
    localparam OP_END = 8'h07;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    // Stimulus
    reg         rst_n = 1'b0;
    reg         param_valid = 1'b0;
    reg [7:0]   param_index = 8'd0;
    reg [31:0]  param_value = 32'd0;
    reg         start_valid = 1'b0;
    reg [15:0]  start_passes = 16'd0;
    reg         stop_valid = 1'b0;
    reg         covariance_reset_valid = 1'b0;
    reg         pass_start = 1'b0;
    reg [6:0]   pass_slot = 7'd0;
    reg         readback_read = 1'b0;
    reg [7:0]   readback_address = 8'd0;

    wire        engine_idle;
    wire        calibration_running;
    wire        init_done;
    wire        snapshot_read;
    wire [7:0]  snapshot_address;
    wire [4:0]  error_index;
    wire        covariance0_ce;
    wire        covariance0_we;
    wire [7:0]  covariance0_address;
    wire [63:0] covariance0_write_data;
    wire        covariance1_ce;
    wire        covariance1_we;
    wire [7:0]  covariance1_address;
    wire [63:0] covariance1_write_data;
    wire        coefficient_ce;
    wire        coefficient_we;
    wire [7:0]  coefficient_address;
    wire [31:0] coefficient_write_data;
    wire [31:0] readback_data;
    wire        coef_valid;
    wire [7:0]  coef_address;
    wire [23:0] coef_data;
    wire        commit_request;
    wire        pass_done;
    wire        row_quiet_skip;
    wire        row_denominator_reset;
    wire        row_bound_hold;

    // Plain-write SRAM models with registered read data
    reg [127:0] snapshot_memory0 [0:255];
    reg [127:0] snapshot_memory1 [0:255];
    reg [63:0]  covariance_memory0 [0:255];
    reg [63:0]  covariance_memory1 [0:255];
    reg [31:0]  coefficient_memory [0:255];
    reg [127:0] snapshot_data0;
    reg [127:0] snapshot_data1;
    reg [63:0]  covariance0_read_data;
    reg [63:0]  covariance1_read_data;
    reg [31:0]  coefficient_read_data;

    always @(posedge clk) begin
        if (snapshot_read) begin
            snapshot_data0 <= snapshot_memory0[snapshot_address];
            snapshot_data1 <= snapshot_memory1[snapshot_address];
        end
        if (covariance0_ce & covariance0_we) begin
            covariance_memory0[covariance0_address] <= covariance0_write_data;
        end else if (covariance0_ce) begin
            covariance0_read_data <= covariance_memory0[covariance0_address];
        end
        if (covariance1_ce & covariance1_we) begin
            covariance_memory1[covariance1_address] <= covariance1_write_data;
        end else if (covariance1_ce) begin
            covariance1_read_data <= covariance_memory1[covariance1_address];
        end
        if (coefficient_ce & coefficient_we) begin
            coefficient_memory[coefficient_address] <= coefficient_write_data;
        end else if (coefficient_ce) begin
            coefficient_read_data <= coefficient_memory[coefficient_address];
        end
    end

    // Error buffer
    reg [21:0] error_vectors [0:MAX_PASSES * 32 - 1];
    integer    error_pass = 0;
    wire [21:0] error_data = error_vectors[error_pass * 32 + error_index];

    rls_engine engine (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (1'b0),
        .param_valid            (param_valid),
        .param_index            (param_index),
        .param_value            (param_value),
        .start_valid            (start_valid),
        .start_passes           (start_passes),
        .stop_valid             (stop_valid),
        .covariance_reset_valid (covariance_reset_valid),
        .pass_start             (pass_start),
        .pass_slot              (pass_slot),
        .engine_idle            (engine_idle),
        .calibration_running    (calibration_running),
        .init_done              (init_done),
        .snapshot_read          (snapshot_read),
        .snapshot_address       (snapshot_address),
        .snapshot_data0         (snapshot_data0),
        .snapshot_data1         (snapshot_data1),
        .error_index            (error_index),
        .error_data             (error_data),
        .covariance0_ce         (covariance0_ce),
        .covariance0_we         (covariance0_we),
        .covariance0_address    (covariance0_address),
        .covariance0_write_data (covariance0_write_data),
        .covariance0_read_data  (covariance0_read_data),
        .covariance1_ce         (covariance1_ce),
        .covariance1_we         (covariance1_we),
        .covariance1_address    (covariance1_address),
        .covariance1_write_data (covariance1_write_data),
        .covariance1_read_data  (covariance1_read_data),
        .coefficient_ce         (coefficient_ce),
        .coefficient_we         (coefficient_we),
        .coefficient_address    (coefficient_address),
        .coefficient_write_data (coefficient_write_data),
        .coefficient_read_data  (coefficient_read_data),
        .readback_read          (readback_read),
        .readback_address       (readback_address),
        .readback_data          (readback_data),
        .coef_valid             (coef_valid),
        .coef_address           (coef_address),
        .coef_data              (coef_data),
        .commit_request         (commit_request),
        .pass_done              (pass_done),
        .row_quiet_skip         (row_quiet_skip),
        .row_denominator_reset  (row_denominator_reset),
        .row_bound_hold         (row_bound_hold)
    );

    // Vectors
    reg [95:0]  commands [0:MAX_COMMANDS - 1];
    reg [63:0]  expected_covariance0 [0:MAX_IMAGES * 256 - 1];
    reg [63:0]  expected_covariance1 [0:MAX_IMAGES * 256 - 1];
    reg [31:0]  expected_coefficients [0:MAX_IMAGES * 256 - 1];
    reg [23:0]  expected_bus [0:(MAX_PASSES + 1) * 160 - 1];
    reg [23:0]  expected_events [0:MAX_PASSES - 1];

    // Checks
    integer passed = 0;
    integer failed = 0;

    task check;
        input       condition;
        input [8*64-1:0] what;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", what, $time);
            end
        end
    endtask

    // Bus and event monitors
    integer bus_block = 0;
    integer bus_count = 0;
    integer bus_errors = 0;
    integer commits = 0;
    integer quiet_events = 0;
    integer reset_events = 0;
    integer hold_events = 0;
    integer done_events = 0;
    integer cycle = 0;
    integer commit_cycle = 0;
    reg     bus_check = 1'b1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n & coef_valid & bus_check) begin
            if (coef_address != (bus_count / 5) * 8 + (bus_count % 5)) begin
                bus_errors = bus_errors + 1;
                if (bus_errors < 8) begin
                    $display("coef_ word %0d of block %0d at address %h, expected %h",
                             bus_count, bus_block, coef_address, (bus_count / 5) * 8 + (bus_count % 5));
                end
            end else if (coef_data != expected_bus[bus_block * 160 + bus_count]) begin
                bus_errors = bus_errors + 1;
                if (bus_errors < 8) begin
                    $display("coef_ word %0d of block %0d is %h, expected %h",
                             bus_count, bus_block, coef_data, expected_bus[bus_block * 160 + bus_count]);
                end
            end
            bus_count = bus_count + 1;
        end
        if (rst_n & commit_request) begin
            commits = commits + 1;
            commit_cycle = cycle;
        end
        if (rst_n & row_quiet_skip) begin
            quiet_events = quiet_events + 1;
        end
        if (rst_n & row_denominator_reset) begin
            reset_events = reset_events + 1;
        end
        if (rst_n & row_bound_hold) begin
            hold_events = hold_events + 1;
        end
        if (rst_n & pass_done) begin
            done_events = done_events + 1;
        end
    end

    // Compare the SRAM models with a state image
    task compare_image;
        input integer image;
        integer address;
        integer mismatches;
        begin
            mismatches = 0;
            for (address = 0; address < 256; address = address + 1) begin
                if (covariance_memory0[address] !== expected_covariance0[image * 256 + address]) begin
                    mismatches = mismatches + 1;
                    if (mismatches < 6) begin
                        $display("  covariance_ram0[%0d] = %h, expected %h", address,
                                 covariance_memory0[address], expected_covariance0[image * 256 + address]);
                    end
                end
                if (covariance_memory1[address] !== expected_covariance1[image * 256 + address]) begin
                    mismatches = mismatches + 1;
                    if (mismatches < 6) begin
                        $display("  covariance_ram1[%0d] = %h, expected %h", address,
                                 covariance_memory1[address], expected_covariance1[image * 256 + address]);
                    end
                end
                if (coefficient_memory[address] !== expected_coefficients[image * 256 + address]) begin
                    mismatches = mismatches + 1;
                    if (mismatches < 6) begin
                        $display("  coefficient_ram[%0d] = %h, expected %h", address,
                                 coefficient_memory[address], expected_coefficients[image * 256 + address]);
                    end
                end
            end
            $display("state image %0d: %0d words differ", image, mismatches);
            check(mismatches == 0, "SRAM contents");
        end
    endtask

    task wait_idle;
        begin
            while (!engine_idle) begin
                @(posedge clk);
            end
            @(negedge clk);
        end
    endtask

    // Command interpreter
    integer command_index;
    integer pass_number;
    integer pass_cycles;
    integer first_pass_cycles;
    integer start_cycle;
    integer address;
    integer readback_errors;
    integer events_before;
    reg [7:0]  opcode;
    reg [7:0]  operand_index;
    reg [7:0]  operand_address;
    reg [63:0] operand_value;
    reg        running;

    initial begin
        $readmemh("vectors/commands.hex", commands);
        $readmemh("vectors/snapshot0.hex", snapshot_memory0);
        $readmemh("vectors/snapshot1.hex", snapshot_memory1);
        $readmemh("vectors/errors.hex", error_vectors);
        $readmemh("vectors/covariance0.hex", expected_covariance0);
        $readmemh("vectors/covariance1.hex", expected_covariance1);
        $readmemh("vectors/coefficients.hex", expected_coefficients);
        $readmemh("vectors/coef_bus.hex", expected_bus);
        $readmemh("vectors/events.hex", expected_events);
        for (address = 0; address < 256; address = address + 1) begin
            covariance_memory0[address] = 64'd0;
            covariance_memory1[address] = 64'd0;
            coefficient_memory[address] = 32'd0;
        end
        first_pass_cycles = -1;

        // reset and initialisation
        $display("reset");
        repeat (10) @(negedge clk);
        check(^{engine_idle, calibration_running, init_done, coef_valid, commit_request, pass_done,
                row_quiet_skip, row_denominator_reset, row_bound_hold, snapshot_read, covariance0_ce,
                covariance0_we, covariance1_ce, covariance1_we, coefficient_ce, coefficient_we} !== 1'bx,
              "control outputs known during reset");
        rst_n = 1'b1;
        start_cycle = cycle;
        while (commits == 0 && (cycle - start_cycle) < 1000) begin
            @(negedge clk);
        end
        check(init_done, "init_done with the initialisation commit");
        check(commits == 1, "one commit for the initialisation");
        $display("initialisation: commit_request %0d cycles after rst_n rose", commit_cycle - start_cycle);
        $display("FIGURE rls_init_cycles %0d", commit_cycle - start_cycle);
        check((commit_cycle - start_cycle) <= INIT_LIMIT, "initialisation within 280 cycles");
        check(bus_count == 160, "160 coef_ words at initialisation");
        wait_idle;
        compare_image(0);

        // calibration until stopped
        @(negedge clk);
        start_valid = 1'b1;
        start_passes = 16'd0;
        @(negedge clk);
        start_valid = 1'b0;
        check(calibration_running, "calibration running after start");

        pass_number = 0;
        running = 1'b1;
        for (command_index = 0; command_index < MAX_COMMANDS && running; command_index = command_index + 1) begin
            {opcode, operand_index, operand_address, operand_value} = {commands[command_index][95:88],
                commands[command_index][87:80], commands[command_index][79:72], commands[command_index][63:0]};
            case (opcode)
                OP_PARAM: begin
                    param_valid = 1'b1;
                    param_index = operand_index;
                    param_value = operand_value[31:0];
                    @(negedge clk);
                    param_valid = 1'b0;
                end
                OP_POKE: begin
                    if (operand_index[0]) begin
                        covariance_memory1[operand_address] = operand_value;
                    end else begin
                        covariance_memory0[operand_address] = operand_value;
                    end
                end
                OP_PASS: begin
                    error_pass = operand_index;
                    bus_block = pass_number + 1;
                    bus_count = 0;
                    commits = 0;
                    quiet_events = 0;
                    reset_events = 0;
                    hold_events = 0;
                    events_before = done_events;
                    pass_slot = operand_address[6:0];
                    pass_start = 1'b1;
                    start_cycle = cycle;
                    @(negedge clk);
                    pass_start = 1'b0;
                    check(!engine_idle, "pass accepted");
                    while (commits == 0 && (cycle - start_cycle) < 4000) begin
                        @(negedge clk);
                    end
                    pass_cycles = commit_cycle - start_cycle;
                    wait_idle;
                    $display("pass %0d (slot %0d): commit_request %0d cycles after pass_start, idle after %0d, quiet %0d, reset %0d, held %0d",
                             pass_number, pass_slot, pass_cycles, cycle - start_cycle, quiet_events, reset_events, hold_events);
                    check(commits == 1, "one commit per pass");
                    check(bus_count == 160, "160 coef_ words per pass");
                    check(bus_errors == 0, "coef_ words match the model");
                    check(done_events == events_before + 1, "one pass_done per pass");
                    check(expected_events[pass_number] == {quiet_events[7:0], reset_events[7:0], hold_events[7:0]},
                          "row events match the model");
                    check(pass_cycles <= PASS_LIMIT, "pass within 2850 cycles");
                    if (first_pass_cycles < 0) begin
                        first_pass_cycles = pass_cycles;
                    end
                    check(pass_cycles == first_pass_cycles, "fixed pass length");
                    pass_number = pass_number + 1;
                end
                OP_COVARIANCE_RESET: begin
                    covariance_reset_valid = 1'b1;
                    @(negedge clk);
                    covariance_reset_valid = 1'b0;
                    @(negedge clk);
                    check(!engine_idle, "covariance reset started");
                    start_cycle = cycle;
                    wait_idle;
                    $display("covariance reset: %0d cycles", cycle - start_cycle);
                end
                OP_CHECK: begin
                    compare_image(operand_index);
                end
                OP_READBACK: begin
                    readback_errors = 0;
                    for (address = 0; address < 256; address = address + 1) begin
                        readback_read = 1'b1;
                        readback_address = address;
                        @(negedge clk);
                        readback_read = 1'b0;
                        if (readback_data !== expected_coefficients[operand_index * 256 + address]) begin
                            readback_errors = readback_errors + 1;
                        end
                    end
                    $display("readback of 256 words: %0d differ", readback_errors);
                    check(readback_errors == 0, "readback");
                end
                default: begin
                    running = 1'b0;
                end
            endcase
        end

        // stop while idle
        stop_valid = 1'b1;
        @(negedge clk);
        stop_valid = 1'b0;
        @(negedge clk);
        check(!calibration_running, "calibration stopped");

        // control cases, with the coef_ words no longer compared
        bus_check = 1'b0;

        // a pass start without calibration is ignored
        $display("control: pass start while stopped");
        pass_start = 1'b1;
        @(negedge clk);
        pass_start = 1'b0;
        @(negedge clk);
        check(engine_idle, "pass start ignored while stopped");

        // one pass, then calibration stops by itself
        $display("control: start with one pass");
        start_valid = 1'b1;
        start_passes = 16'd1;
        @(negedge clk);
        start_valid = 1'b0;
        events_before = done_events;
        commits = 0;
        pass_start = 1'b1;
        @(negedge clk);
        pass_start = 1'b0;
        check(calibration_running, "running during the counted pass");
        wait_idle;
        check(done_events == events_before + 1, "counted pass done");
        check(commits == 1, "counted pass committed");
        check(!calibration_running, "calibration stops after the counted passes");

        // stop and covariance reset during a pass
        $display("control: stop and covariance reset during a pass");
        start_valid = 1'b1;
        start_passes = 16'd0;
        @(negedge clk);
        start_valid = 1'b0;
        commits = 0;
        events_before = done_events;
        pass_start = 1'b1;
        @(negedge clk);
        pass_start = 1'b0;
        repeat (100) @(negedge clk);
        stop_valid = 1'b1;
        covariance_reset_valid = 1'b1;
        @(negedge clk);
        stop_valid = 1'b0;
        covariance_reset_valid = 1'b0;
        @(negedge clk);
        check(calibration_running, "running until the pass ends");
        while (done_events == events_before) begin
            @(negedge clk);
        end
        @(negedge clk);
        check(commits == 1, "stopped pass still committed");
        check(!calibration_running, "stopped after the pass");
        @(negedge clk);
        check(!engine_idle, "covariance reset follows the pass");
        start_cycle = cycle;
        wait_idle;
        $display("control: covariance reset took %0d cycles after the pass", cycle - start_cycle);
        check((cycle - start_cycle) >= 239, "covariance reset ran in full");

        $display("FIGURE rls_pass_cycles %0d", first_pass_cycles);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("RLS UNIT TEST PASSED");
        end else begin
            $display("RLS UNIT TEST FAILED");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2000000;
        $display("watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $display("RLS UNIT TEST FAILED");
        $finish;
    end

endmodule
