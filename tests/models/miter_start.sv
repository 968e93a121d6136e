// ============================================================================
// miter_start.sv : clock, reset, test mode and inputs of a miter
// ============================================================================

module miter_start #(
  parameter int WIDTH = 1
) (
  input  logic             reset_pin,
  input  logic             test_pin,
  input  logic [WIDTH-1:0] free_inputs,
  output logic             clk,
  output logic             first,
  output logic             rst_n,
  output logic             test_mode,
  output logic [WIDTH-1:0] inputs
);

  logic test_held;

  formal_clock u_clock (
    .clk (clk)
  );

  // First cycle
  initial first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // test_mode is a static pin
  always_ff @(posedge clk) begin
    if (first) begin
      test_held <= test_pin;
    end
  end

  assign test_mode = first ? test_pin : test_held;

  // Reset through the block's own synchronizer, asserted in the first cycle
  cx_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (reset_pin),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n)
  );

  always_comb begin
    if (first) begin
      reset_low_first : assume (!reset_pin);
    end
  end

  // Inputs change at rising edges only, as every register output does
  always_ff @(posedge clk) begin
    inputs <= free_inputs;
  end

endmodule
