// ============================================================================
// cx_wait_counter.sv : backplane-cycle wait count against a limit
// ============================================================================

module cx_wait_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] limit,
  input  logic        step,
  input  logic        restart,
  input  logic        done,
  output logic        reached
);

  logic [15:0] count;
  logic [15:0] count_next;
  logic        count_reaches;
  logic        restart_reaches;

  // A limit of 0 reaches at the first counted cycle, as a limit of 1 does.
  // The compare sees only registers, and step and restart, which come late
  // from the port logic, join it in the last gates.
  assign count_next      = count == 16'hFFFF ? count : count + 16'd1;
  assign count_reaches   = count_next >= limit;
  assign restart_reaches = limit <= 16'd1;
  assign reached         = step && (restart ? restart_reaches : count_reaches);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (done) begin
      count <= 16'd0;
    end else if (step) begin
      count <= restart ? 16'd1 : count_next;
    end else if (restart) begin
      count <= 16'd0;
    end
  end

endmodule
