// ============================================================================
// scan_shift_tb.sv : shift a random pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // Scan shift clock, 100 MHz
    reg clk = 1'b0;
    reg scan_en = 1'b1;

    always #5 clk = ~clk;

    `include "scan_dut.vh"

    // The pattern runs 320 bits past the longest chain, and a delay is taken
    // only where at least 256 bits match
    localparam integer CYCLES = LONGEST + 320;
    localparam integer WINDOW = 256;

    bit pattern  [CHAINS][CYCLES];
    bit observed [CHAINS][CYCLES];

    integer chain;
    integer cycle;
    integer delay;
    integer polarity;
    integer found_delay;
    integer found_polarity;
    integer failures;
    integer expected_polarity;
    bit     match;

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Inputs change at the falling edge, and scan_out is sampled just before,
    // so the bit presented before edge t is seen at sample t + length
    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
                pattern[chain][cycle] = 1'($urandom);
        scan_in = '0;
        randomize_inputs();

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                observed[chain][cycle] = scan_out[chain];
                scan_in[chain] = pattern[chain][cycle];
            end
            randomize_inputs();
        end

        // --------------------------------------------------------------------
        // Judge
        // --------------------------------------------------------------------

        // The delay and polarity at which the output repeats the pattern are
        // searched, so a wrong length is reported with the one measured
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            found_delay = -1;
            found_polarity = 0;
            for (delay = 0; delay <= CYCLES - WINDOW && found_delay < 0; delay = delay + 1) begin
                for (polarity = 0; polarity < 2 && found_delay < 0; polarity = polarity + 1) begin
                    match = 1'b1;
                    for (cycle = 0; cycle + delay < CYCLES && match; cycle = cycle + 1)
                        if (observed[chain][cycle + delay] != (pattern[chain][cycle] ^ polarity[0]))
                            match = 1'b0;
                    if (match) begin
                        found_delay = delay;
                        found_polarity = polarity;
                    end
                end
            end

            expected_polarity = chain_inversions(chain) % 2;
            if (found_delay == chain_flops(chain) && found_polarity == expected_polarity) begin
                $display("SCAN CHAIN %-32s length %4d  %s  PASS", chain_name(chain), chain_flops(chain),
                         expected_polarity ? "inverted" : "true    ");
            end else if (found_delay < 0) begin
                $display("SCAN CHAIN %-32s length %4d  pattern not seen at scan_out  FAIL",
                         chain_name(chain), chain_flops(chain));
                failures = failures + 1;
            end else begin
                $display("SCAN CHAIN %-32s length %4d  shifted in %0d cycles, %s  FAIL", chain_name(chain),
                         chain_flops(chain), found_delay, found_polarity ? "inverted" : "true");
                failures = failures + 1;
            end
        end

        if (CHAINS == 0 || failures != 0)
            $display("SCAN SIM FAIL: %0d of %0d chains", failures, CHAINS);
        else
            $display("SCAN SIM PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
