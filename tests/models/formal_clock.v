// ============================================================================
// formal_clock.v : core clock for multiclock proofs
// ============================================================================

// Read with read_verilog -formal, because read_slang has no global clock.
// Each solver step is half a core cycle, and the first rising edge ends
// step 0.
module formal_clock (clk);
    output reg clk;

    initial clk = 1'b0;

    always @($global_clock)
        clk <= !clk;
endmodule
