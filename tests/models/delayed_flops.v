// ============================================================================
// delayed_flops.v : kit flip-flops with a 100 ps clock-to-output delay
// ============================================================================

// The kit's models switch Q in zero time. A flip-flop behind clock buffers
// gets its edge a few events late, and Icarus then shows it the new value of
// a flip-flop nearer the clock root, so a bit is lost. Every Q is delayed by
// 100 ps, far below the clock periods, so that each flip-flop samples first.

`timescale 1ns / 1ps

module sg13g2_dfrbpq_delayed #(parameter int DRIVE = 1) (Q, CLK, D, RESET_B);
    output Q;
    input  CLK;
    input  D;
    input  RESET_B;
    wire   q;

    if (DRIVE == 1) begin : drive_1
        sg13g2_dfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    end else begin : drive_2
        sg13g2_dfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    end

    assign #0.1 Q = q;
endmodule

module sg13g2_sdfrbpq_delayed #(parameter int DRIVE = 1) (Q, CLK, D, RESET_B, SCD, SCE);
    output Q;
    input  CLK;
    input  D;
    input  RESET_B;
    input  SCD;
    input  SCE;
    wire   q;

    if (DRIVE == 1) begin : drive_1
        sg13g2_sdfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    end else begin : drive_2
        sg13g2_sdfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    end

    assign #0.1 Q = q;
endmodule
