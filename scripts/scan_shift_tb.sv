// ============================================================================
// scan_shift_tb.sv : shift a known pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`include "ports.svh"
`include "chains.svh"

cerium_xbar dut (
`include "connections.svh"
);

// ----------------------------------------------------------------------------
// Pattern
// ----------------------------------------------------------------------------
// Alternating bits, then a walking one whose gaps grow by one, then a 16-bit
// LFSR seeded by the chain index. No stretch repeats, so a chain one flop
// longer or shorter than traced cannot match. The run is long enough that
// every chain's output is compared over at least twice its length.
localparam int PERIOD      = 40;
localparam int ALTERNATING = 32;
localparam int WALKING     = 528;

function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
        if (CHAIN_LENGTH[chain] > longest)
            longest = CHAIN_LENGTH[chain];
    return longest;
endfunction

localparam int CYCLES = 3 * longest_chain() + ALTERNATING + WALKING;

bit          stimulus [CHAINS][CYCLES];
logic [15:0] lfsr;
int          next_one;
int          gap;

initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr     = 16'hace1 ^ 16'(chain);
        next_one = ALTERNATING;
        gap      = 1;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            if (cycle < ALTERNATING) begin
                stimulus[chain][cycle] = (cycle + chain) % 2 == 1;
            end else if (cycle < ALTERNATING + WALKING) begin
                stimulus[chain][cycle] = cycle == next_one;
                if (cycle == next_one) begin
                    next_one += gap + 1;
                    gap++;
                end
            end else begin
                stimulus[chain][cycle] = lfsr[0];
                lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Shift
// ----------------------------------------------------------------------------
// Both clocks carry the 40 ns shift clock. Inputs change and outputs are
// sampled in the low half, so after t rising edges scan_out[i] shows the bit
// that went in at cycle t minus the chain length.
int mismatches [CHAINS];
int compared   [CHAINS];
int first_bad  [CHAINS];
int failures;

initial begin
    scan_en      = 1'b1;
    test_mode    = 1'b1;
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    clk_core     = 1'b0;
    clk_fabric   = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++)
        first_bad[chain] = -1;
    #(PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (cycle >= CHAIN_LENGTH[chain]) begin
                compared[chain]++;
                if (scan_out[chain] !== (stimulus[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain])) begin
                    mismatches[chain]++;
                    if (first_bad[chain] < 0)
                        first_bad[chain] = cycle;
                end
            end
            scan_in[chain] = stimulus[chain][cycle];
        end
        #(PERIOD / 2);
        clk_core   = 1'b1;
        clk_fabric = 1'b1;
        #(PERIOD / 2);
        clk_core   = 1'b0;
        clk_fabric = 1'b0;
    end

    // Results
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
        if (mismatches[chain] != 0 || compared[chain] < 2 * CHAIN_LENGTH[chain]) begin
            failures++;
            $display("chain %2d  length %5d  compared %5d  mismatches %5d  first at cycle %0d",
                     chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain], first_bad[chain]);
        end else begin
            $display("chain %2d  length %5d  compared %5d  mismatches %5d",
                     chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
        end
    end
    if (failures == 0) begin
        $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
        $finish;
    end else begin
        $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        $fatal(1);
    end
end

endmodule
