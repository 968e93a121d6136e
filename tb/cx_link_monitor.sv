// ============================================================================
// cx_link_monitor.sv : link handshakes, transaction log and port rules
// ============================================================================

`timescale 1ns / 1ps

module cx_link_monitor
  import cx_tb_pkg::*;
#(
  parameter link_t KIND  = MST_REQ,
  parameter int    INDEX = 0
) (
  input  logic        clk,
  input  logic        backplane,
  input  logic        core_reset,
  input  logic        closing,
  input  logic        released,
  input  longint      edge_number,
  input  longint      bp_cycle,
  input  logic        valid,
  input  logic        ready,
  input  logic [31:0] addr,
  input  logic [63:0] data,
  input  logic [7:0]  be,
  input  logic [3:0]  cmd,
  input  logic [2:0]  tag,
  input  logic        last
);

  import cx_scoreboard_pkg::scoreboard;

  localparam bit DUT_VALID = KIND == MST_CPL || KIND == TGT_REQ;

  beat_t  beat;
  logic   ready_sampled = 1'b0;
  logic   held          = 1'b0;
  beat_t  held_beat     = '0;
  logic   middle_valid  = 1'b0;
  beat_t  middle_beat   = '0;
  logic   edge_ready    = 1'b0;
  logic [2:0] reset_history = '1;

  assign beat = '{addr: addr, data: data, be: be, cmd: cmd, tag: tag, last: last};

  // Cycles around a reset
  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], core_reset};
  end

  wire quiet = core_reset || closing || reset_history != 3'b000;

  // ==========================================================================
  // Handshakes and presentations
  // ==========================================================================

  // Nothing is judged before the first reset has acted, since netlists start from random state.
  always @(posedge clk iff released) begin
    if (!backplane) begin
      ready_sampled <= ready;
      middle_valid  <= valid;
      middle_beat   <= beat;

      if (held && !core_reset && (!valid || beat != held_beat)) begin
        scoreboard.withdrawn(KIND, INDEX, held_beat, edge_number);
      end
      if (valid && (!held || beat != held_beat)) begin
        scoreboard.presented(KIND, INDEX, beat, edge_number);
      end
    end else begin
      held      <= 1'b0;
      held_beat <= beat;

      // No transfer at an edge inside a core reset
      if (valid && ready_sampled && !core_reset) begin
        $display("LOG %s %0d %s", link_name(KIND, INDEX), bp_cycle, beat_text(beat));
        scoreboard.handshake(KIND, INDEX, beat, edge_number + 1);
      end else if (valid) begin
        held <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Rules on switch outputs
  // ==========================================================================

  always @(posedge clk iff released) begin
    if (backplane) begin
      edge_ready <= ready;
    end

    // Valid on backplane edges
    if (DUT_VALID && backplane && !quiet) begin
      assert (valid == middle_valid && (!valid || beat == middle_beat))
        else $error("%s valid or data changed on a middle edge", link_name(KIND, INDEX));
    end

    // Ready on middle edges
    if (!DUT_VALID && !backplane && !quiet) begin
      assert (ready == edge_ready)
        else $error("%s ready changed on a backplane edge", link_name(KIND, INDEX));
    end

    // Quiet in core reset
    if (core_reset && reset_history[0]) begin
      if (DUT_VALID) begin
        assert (!valid) else $error("%s valid high in core reset", link_name(KIND, INDEX));
      end else begin
        assert (!ready) else $error("%s ready high in core reset", link_name(KIND, INDEX));
      end
    end

    // No unknown outputs
    if (released) begin
      if (DUT_VALID) begin
        assert (!$isunknown(valid) && !(valid && $isunknown(beat)))
          else $error("%s valid or beat unknown", link_name(KIND, INDEX));
      end else begin
        assert (!$isunknown(ready)) else $error("%s ready unknown", link_name(KIND, INDEX));
      end
    end
  end

endmodule
