// ============================================================================
// cx_phase.sv : local backplane phase and phase check
// ============================================================================

module cx_phase #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bp_phase,
  output logic [COPIES-1:0] bp_edge,
  output logic              locked,
  output logic              phase_error
);

  // Two backplane periods of alternating phase lock it
  localparam int LOCK_CYCLES = 4;
  localparam int COUNT_WIDTH = $clog2(LOCK_CYCLES);

  logic                   phase_sample;
  logic                   phase;
  logic                   mismatch;
  logic [COUNT_WIDTH-1:0] lock_count;

  // Phase register
  // Until the lock the local phase copies the sampled pin, which is one core
  // cycle late and so one backplane period behind, which is aligned. Neither
  // flop has a reset, because the copy must go on while rst_n is low.
  always_ff @(posedge clk) begin
    phase_sample <= bp_phase;
    phase        <= locked ? !phase : phase_sample;
  end

  // Unit copies
  // Each unit has its own copy, so that no single flop drives the whole
  // block. A copy takes the same next value as the phase register in every
  // cycle, the sampled pin until the lock and its own inverse after it. The
  // two agree from the first edge inside the reset, where locked is 0, so
  // they are equal in every cycle from then on. Each copy toggles by itself,
  // which also keeps synthesis from merging the copies into one flop.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COPIES; i++) begin
      bp_edge[i] <= locked ? !bp_edge[i] : phase_sample;
    end
  end

  // Check against the pin
  // The sample shows the pin one cycle back, when the local phase was the
  // inverse of what it is now.
  assign mismatch = phase_sample == phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_count  <= '0;
      locked      <= 1'b0;
      phase_error <= 1'b0;
    end else begin
      if (!locked) begin
        lock_count <= mismatch ? '0 : lock_count + 1'b1;
      end
      locked      <= locked | (!mismatch & (lock_count == COUNT_WIDTH'(LOCK_CYCLES - 1)));
      phase_error <= phase_error | (locked & mismatch);
    end
  end

  // verilator lint_off SYNCASYNCNET
  copies_equal_phase : assert property (
    @(posedge clk) disable iff (!rst_n)
    bp_edge == {COPIES{phase}}
  );
  // verilator lint_on SYNCASYNCNET

endmodule
