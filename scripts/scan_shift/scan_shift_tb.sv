// Scan shift testbench
`timescale 1ns / 1ps
`include "scan_shift_config.vh"

module scan_shift_tb;

    localparam int CHAINS = `SCAN_CHAINS;
    localparam int LONGEST = `SCAN_LONGEST;
    localparam int PATTERN = LONGEST + 512;
    localparam int CYCLES = LONGEST + PATTERN;
    localparam int LENGTH [CHAINS] = `SCAN_LENGTHS;
    localparam bit INVERT [CHAINS] = `SCAN_INVERTS;

    // Scan ports, every other input tied low and rst_n held high
    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    `SCAN_DUT

    // Shift clock of 10 ns
    always #5 clk = ~clk;

    bit sent [CHAINS][CYCLES];
    bit seen [CHAINS][CYCLES];
    int seed = 1;
    int failures = 0;

    function automatic bit fits(int chain, int delay, bit invert);
        for (int t = delay; t < CYCLES; t++) begin
            if (seen[chain][t] != (sent[chain][t - delay] ^ invert)) return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic string polarity_name(bit invert);
        return invert ? "inverting" : "non-inverting";
    endfunction

    function automatic int mismatches(int chain);
        int count;
        count = 0;
        for (int t = LENGTH[chain]; t < CYCLES; t++) begin
            if (seen[chain][t] != (sent[chain][t - LENGTH[chain]] ^ INVERT[chain])) count++;
        end
        return count;
    endfunction

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int t = 0; t < CYCLES; t++) sent[chain][t] = 1'($urandom);
        end
        $display("scan_shift_tb: %s, %0d chains, longest %0d, shifting %0d cycles (seed %0d)",
                 `SCAN_LEVEL, CHAINS, LONGEST, CYCLES, seed);

        // Sample scan_out before each rising edge, then drive the next bit
        for (int t = 0; t < CYCLES; t++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][t] = scan_out[chain];
                scan_in[chain] = sent[chain][t];
            end
            if (t % 1000 == 999) $display("scan_shift_tb: %0d of %0d cycles", t + 1, CYCLES);
        end

        // Compare each chain at its traced length and polarity
        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong;
            int found;
            bit polarity;
            wrong = mismatches(chain);
            if (wrong == 0) begin
                $display("scan_shift_tb: chain %0d ok, delay %0d, %s", chain, LENGTH[chain],
                         polarity_name(INVERT[chain]));
            end else begin
                found = -1;
                polarity = 1'b0;
                failures++;
                for (int delay = 1; delay <= LONGEST + 256 && found < 0; delay++) begin
                    if (fits(chain, delay, 1'b0)) found = delay;
                    else if (fits(chain, delay, 1'b1)) begin
                        found = delay;
                        polarity = 1'b1;
                    end
                end
                if (found < 0) begin
                    $display("scan_shift_tb: chain %0d mismatch, %0d of %0d bits wrong at delay %0d, no delay fits",
                             chain, wrong, CYCLES - LENGTH[chain], LENGTH[chain]);
                end else begin
                    $display("scan_shift_tb: chain %0d mismatch, traced %0d %s, simulated %0d %s", chain,
                             LENGTH[chain], polarity_name(INVERT[chain]),
                             found, polarity_name(polarity));
                end
            end
        end

        if (failures == 0) $display("scan_shift_tb: PASS");
        else $display("scan_shift_tb: FAIL, %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
