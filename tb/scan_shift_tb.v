// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

    parameter CHAINS = 16;
    parameter CYCLES = 1194;
    parameter WINDOW = 64;
    localparam SAMPLES = CYCLES + 1;

    reg               clock = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    reg  [63:0]       state = 64'h9e3779b97f4a7c15;

    // Chain list, bits driven and bits sampled
    integer           length [0:CHAINS-1];
    reg [8*16-1:0]    domain [0:CHAINS-1];
    reg [SAMPLES-1:0] sent [0:CHAINS-1];
    reg [SAMPLES-1:0] value [0:CHAINS-1];
    reg [SAMPLES-1:0] known [0:CHAINS-1];

    integer cycle;
    integer chain;
    integer failed;
    integer longest;

    // Design in shift mode and its chains
    `include "scan_shift_design.vh"

    // Run every clock at 10 ns
    always #5 clock = ~clock;

    // Step the pattern generator
    task step;
        begin
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
        end
    endtask

    // Compare a chain's output with its input delayed by a number of edges
    // Unknown samples fail a strict match and are skipped otherwise, where at least WINDOW known
    // samples must agree.
    function delay_matches;
        input integer index;
        input integer delay;
        input integer inverted;
        input integer strict;
        reg [SAMPLES-1:0] window;
        reg [SAMPLES-1:0] differ;
        reg [SAMPLES-1:0] seen;
        begin
            window = {SAMPLES{1'b1}} >> delay;
            differ = (value[index] >> delay) ^ sent[index] ^ {SAMPLES{inverted[0]}};
            seen = (known[index] >> delay) & window;
            if (strict)
                delay_matches = ((differ & window) | (window & ~seen)) == {SAMPLES{1'b0}};
            else
                delay_matches = (differ & seen) == {SAMPLES{1'b0}} && $countones(seen) >= WINDOW;
        end
    endfunction

    // Check one chain against its length in the chain file
    // A sample taken before edge c carries the bit driven before edge c - L, inverted when L is odd.
    task check_chain;
        input integer index;
        integer inverted;
        integer expected;
        integer mismatches;
        integer unknowns;
        integer unknown_ones;
        integer first_bad;
        integer delay;
        integer observed;
        integer observed_inverted;
        integer exact;
        integer strict;
        begin
            inverted = length[index] % 2;
            mismatches = 0;
            unknowns = 0;
            unknown_ones = 0;
            first_bad = -1;
            for (cycle = length[index]; cycle <= CYCLES; cycle = cycle + 1) begin
                expected = sent[index][cycle - length[index]] ^ inverted;
                if (!known[index][cycle]) begin
                    unknowns = unknowns + 1;
                    unknown_ones = unknown_ones + expected;
                end else if (value[index][cycle] != expected) begin
                    mismatches = mismatches + 1;
                end
                if (first_bad < 0 && (!known[index][cycle] || value[index][cycle] != expected))
                    first_bad = cycle;
            end

            // Find the real length from the first delay that matches
            observed = -1;
            observed_inverted = 0;
            exact = 0;
            for (strict = 1; strict >= 0 && observed < 0; strict = strict - 1) begin
                for (delay = 1; delay <= CYCLES - WINDOW && observed < 0; delay = delay + 1) begin
                    if (delay_matches(index, delay, 0, strict) || delay_matches(index, delay, 1, strict)) begin
                        observed = delay;
                        observed_inverted = !delay_matches(index, delay, 0, strict);
                        exact = strict;
                    end
                end
            end

            // Report the chain
            if (mismatches == 0 && unknowns == 0 && exact && observed == length[index] && observed_inverted == inverted) begin
                $display("scan_shift: chain %0d on %0s length %0d observed %0d %0s: ok",
                         index, domain[index], length[index], observed, inverted ? "inverted" : "not inverted");
            end else begin
                failed = failed + 1;
                if (observed < 0)
                    $display("scan_shift: chain %0d on %0s length %0d %0s: FAIL, no length up to %0d matches",
                             index, domain[index], length[index], inverted ? "inverted" : "not inverted",
                             CYCLES - WINDOW);
                else
                    $display("scan_shift: chain %0d on %0s length %0d %0s: FAIL, %0s length %0d %0s",
                             index, domain[index], length[index], inverted ? "inverted" : "not inverted",
                             exact ? "observed" : "known samples match", observed,
                             observed_inverted ? "inverted" : "not inverted");
                $display("scan_shift: chain %0d has %0d mismatches and %0d unknown samples (%0d where 1 was expected) from cycle %0d",
                         index, mismatches, unknowns, unknown_ones, first_bad);
            end
        end
    endtask

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            sent[chain] = {SAMPLES{1'b0}};
            value[chain] = {SAMPLES{1'b0}};
            known[chain] = {SAMPLES{1'b0}};
        end

        // Sample every output and drive new bits at each falling edge
        for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
            @(negedge clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                value[chain][cycle] = scan_out[chain] === 1'b1;
                known[chain][cycle] = scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1;
                if (cycle < CYCLES) begin
                    step;
                    scan_in[chain] = state[0];
                    sent[chain][cycle] = state[0];
                end
            end
            if (cycle % 200 == 0 || cycle == CYCLES) begin
                $display("scan_shift: cycle %0d of %0d at %0d ns", cycle, CYCLES, $time);
                $fflush;
            end
        end

        // Check every chain
        failed = 0;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            check_chain(chain);
            if (length[chain] > longest)
                longest = length[chain];
        end

        if (failed == 0)
            $display("SCAN SHIFT PASS: %0d of %0d chains shift correctly, longest %0d, %0d cycles",
                     CHAINS, CHAINS, longest, CYCLES);
        else
            $display("SCAN SHIFT FAIL: %0d of %0d chains fail", failed, CHAINS);
        $finish;
    end

endmodule
