// ============================================================================
// xcheck_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

`include "ports.svh"

cerium_xbar dut (
`include "connections.svh"
);

// ----------------------------------------------------------------------------
// Clocks and backplane phase
// ----------------------------------------------------------------------------
localparam real CORE_PERIOD   = 7.5;
localparam real FABRIC_PERIOD = 20.0;
localparam real SETTLE        = 1.0;
localparam real RUN_TIME      = 4000.0;

always #(CORE_PERIOD / 2) clk_core = ~clk_core;
always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;

// Inputs change SETTLE after the edge that they follow, and outputs are read
// at the falling edge, so the testbench never races the netlist. bp_phase is
// high in every second core cycle, during the resets too.
always @(posedge clk_core)
    bp_phase <= #(SETTLE) ~bp_phase;

// ----------------------------------------------------------------------------
// Control outputs
// ----------------------------------------------------------------------------
localparam int CONTROLS = 35;

logic [CONTROLS-1:0] control;
string               control_name [CONTROLS];

assign control = {mst0_req_ready, mst1_req_ready, mst2_req_ready, mst3_req_ready,
                  mst0_cpl_valid, mst1_cpl_valid, mst2_cpl_valid, mst3_cpl_valid,
                  tgt0_req_valid, tgt1_req_valid, tgt2_req_valid, tgt3_req_valid,
                  tgt0_cpl_ready, tgt1_cpl_ready, tgt2_cpl_ready, tgt3_cpl_ready,
                  ahb_hreadyout, ahb_hresp, ahb_irq, scan_out};

initial begin
    for (int port = 0; port < 4; port++) begin
        control_name[CONTROLS - 1 - port]  = $sformatf("mst%0d_req_ready", port);
        control_name[CONTROLS - 5 - port]  = $sformatf("mst%0d_cpl_valid", port);
        control_name[CONTROLS - 9 - port]  = $sformatf("tgt%0d_req_valid", port);
        control_name[CONTROLS - 13 - port] = $sformatf("tgt%0d_cpl_ready", port);
    end
    control_name[18] = "ahb_hreadyout";
    control_name[17] = "ahb_hresp";
    control_name[16] = "ahb_irq";
    for (int chain = 0; chain < 16; chain++)
        control_name[chain] = $sformatf("scan_out[%0d]", chain);
end

// ----------------------------------------------------------------------------
// Check from the release of the later reset to the end
// ----------------------------------------------------------------------------
// Every control output is read at the falling edge of both clocks
bit                  checking;
int                  samples;
logic [CONTROLS-1:0] ever_unknown;
realtime             first_unknown [CONTROLS];

task automatic sample();
    if (!checking)
        return;
    samples++;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
            if (!ever_unknown[bit_index])
                first_unknown[bit_index] = $realtime;
            ever_unknown[bit_index] = 1'b1;
        end
    end
endtask

always @(negedge clk_core) sample();
always @(negedge clk_fabric) sample();

// ----------------------------------------------------------------------------
// AHB-Lite master
// ----------------------------------------------------------------------------
localparam logic [11:0] ID_REGISTER      = 12'h000;
localparam logic [11:0] CONTROL_REGISTER = 12'h004;
localparam logic [11:0] STATUS_REGISTER  = 12'h008;

logic [31:0] read_value;

// A phase ends at the rising edge after a cycle with ahb_hreadyout high
task automatic end_of_phase();
    do @(negedge clk_fabric); while (ahb_hreadyout !== 1'b1);
    read_value = ahb_hrdata;
    @(posedge clk_fabric);
    #(SETTLE);
endtask

task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    ahb_haddr  = address;
    end_of_phase();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    end_of_phase();
endtask

// ----------------------------------------------------------------------------
// One request beat from a master
// ----------------------------------------------------------------------------
// A backplane edge ends a core cycle in which bp_phase is high. The beat is
// taken at such an edge when ready was high in the core cycle before it.
int beats_taken;

task automatic send_beat(input int port, input logic [3:0] command, input logic [31:0] address);
    logic ready;
    logic ready_before;
    do @(negedge clk_core); while (bp_phase !== 1'b1);
    @(posedge clk_core);
    #(SETTLE);
    case (port)
        0: begin mst0_req_valid = 1'b1; mst0_req_cmd = command; mst0_req_addr = address;
                 mst0_req_data = 64'h0123_4567_89ab_cdef; mst0_req_be = 8'hff; mst0_req_last = 1'b1; end
        1: begin mst1_req_valid = 1'b1; mst1_req_cmd = command; mst1_req_addr = address;
                 mst1_req_data = 64'hfedc_ba98_7654_3210; mst1_req_be = 8'hff; mst1_req_last = 1'b0; end
    endcase
    ready_before = 1'b0;
    forever begin
        @(negedge clk_core);
        if (bp_phase === 1'b1 && ready_before)
            break;
        ready = port == 0 ? mst0_req_ready : mst1_req_ready;
        ready_before = ready === 1'b1;
    end
    @(posedge clk_core);
    #(SETTLE);
    if (port == 0)
        mst0_req_valid = 1'b0;
    else
        mst1_req_valid = 1'b0;
    beats_taken++;
endtask

// Beats on the target request and master completion links, whose ready
// stays high
int target_beats;
int completion_beats;

always @(negedge clk_core)
    if (bp_phase === 1'b1) begin
        target_beats     += tgt0_req_valid === 1'b1;
        target_beats     += tgt1_req_valid === 1'b1;
        target_beats     += tgt2_req_valid === 1'b1;
        target_beats     += tgt3_req_valid === 1'b1;
        completion_beats += mst0_cpl_valid === 1'b1;
        completion_beats += mst1_cpl_valid === 1'b1;
    end

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------
localparam real OPEN_LIMIT = 1500.0;

realtime checked_from;
bit      ports_open;
int      unknown_outputs;
string   names;

initial begin
    clk_core       = 1'b0;
    clk_fabric     = 1'b0;
    bp_phase       = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    rst_core_n     = 1'b0;
    rst_fabric_n   = 1'b0;
    ahb_hready     = 1'b1;
    mst0_cpl_ready = 1'b1;
    mst1_cpl_ready = 1'b1;
    mst2_cpl_ready = 1'b1;
    mst3_cpl_ready = 1'b1;
    tgt0_req_ready = 1'b1;
    tgt1_req_ready = 1'b1;
    tgt2_req_ready = 1'b1;
    tgt3_req_ready = 1'b1;
    ever_unknown   = '0;

    // Resets released apart and off the clock edges
    #(203.0);
    rst_fabric_n = 1'b1;
    #(98.0);
    rst_core_n   = 1'b1;
    checked_from = $realtime;
    checking     = 1'b1;

    // Traffic once the ports are open, at most 1 us after the release
    @(posedge clk_fabric);
    #(SETTLE);
    ahb_transfer(1'b1, CONTROL_REGISTER, 32'h1);
    ahb_transfer(1'b0, ID_REGISTER, 32'h0);
    $display("traffic  ID read as %h", read_value);
    do ahb_transfer(1'b0, STATUS_REGISTER, 32'h0);
    while (read_value[4] !== 1'b1 && $realtime < checked_from + OPEN_LIMIT);
    ports_open = read_value[4] === 1'b1;
    $display("traffic  STATUS read as %h at %0.1f ns", read_value, $realtime);
    if (ports_open) begin
        fork
            send_beat(0, 4'h7, 32'h0000_1000);
            send_beat(1, 4'h6, 32'h4000_0040);
        join_none
    end
    #(RUN_TIME - $realtime);

    // Verdict
    names = control_name[CONTROLS - 1];
    for (int bit_index = CONTROLS - 2; bit_index >= 0; bit_index--)
        names = {names, " ", control_name[bit_index]};
    $display("outputs  %s", names);
    unknown_outputs = 0;
    for (int bit_index = CONTROLS - 1; bit_index >= 0; bit_index--) begin
        if (ever_unknown[bit_index]) begin
            unknown_outputs++;
            $display("unknown  %-16s first at %0.1f ns", control_name[bit_index], first_unknown[bit_index]);
        end
    end
    $display("checked  %0d outputs in %0d samples from %0.1f ns to %0.1f ns",
             CONTROLS, samples, checked_from, $realtime);
    $display("traffic  %0d master beats taken, %0d target request beats, %0d completion beats",
             beats_taken, target_beats, completion_beats);
    if (unknown_outputs != 0 || samples == 0) begin
        $display("XCHECK FAIL: %0d of %0d control outputs unknown after reset", unknown_outputs, CONTROLS);
        $fatal(1);
    end else if (!ports_open || beats_taken != 2) begin
        $display("XCHECK FAIL: traffic did not run, ports open %0d, %0d of 2 beats taken",
                 ports_open, beats_taken);
        $fatal(1);
    end else begin
        $display("XCHECK PASS: %0d control outputs known in every cycle after reset", CONTROLS);
        $finish;
    end
end

endmodule
