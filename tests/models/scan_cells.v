// ============================================================================
// scan_cells.v : clock gate and SRAM models for two-state simulation
// ============================================================================

// ----------------------------------------------------------------------------
// Clock gate with test enable
// ----------------------------------------------------------------------------
// The Liberty statetable: the enable latch is open while CLK is low
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable;

    always @(*)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;
endmodule

// ----------------------------------------------------------------------------
// 256x64 single-port SRAM with bit mask and BIST port
// ----------------------------------------------------------------------------
// Each port writes when its MEN and WEN are high and reads when its MEN and
// REN are high, on the rising edge of its own clock. A_BIST_EN selects the
// port, and the read data stays in its output register until the next read.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
    A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
    A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
);
    input         A_CLK;
    input         A_MEN;
    input         A_WEN;
    input         A_REN;
    input  [7:0]  A_ADDR;
    input  [63:0] A_DIN;
    input         A_DLY;
    output [63:0] A_DOUT;
    input  [63:0] A_BM;
    input         A_BIST_CLK;
    input         A_BIST_EN;
    input         A_BIST_MEN;
    input         A_BIST_WEN;
    input         A_BIST_REN;
    input  [7:0]  A_BIST_ADDR;
    input  [63:0] A_BIST_DIN;
    input  [63:0] A_BIST_BM;

    reg [63:0] memory [0:255];
    reg [63:0] read_data;

    always @(posedge A_CLK)
        if (!A_BIST_EN && A_MEN) begin
            if (A_WEN)
                memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
            if (A_REN)
                read_data <= A_WEN ? (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM) : memory[A_ADDR];
        end

    always @(posedge A_BIST_CLK)
        if (A_BIST_EN && A_BIST_MEN) begin
            if (A_BIST_WEN)
                memory[A_BIST_ADDR] <= (memory[A_BIST_ADDR] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM);
            if (A_BIST_REN)
                read_data <= A_BIST_WEN ? (memory[A_BIST_ADDR] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM)
                                        : memory[A_BIST_ADDR];
        end

    assign A_DOUT = read_data;
endmodule
