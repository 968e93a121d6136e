// ============================================================================
// gated_register_model.sv : cx_gated_register as an enabled register
// ============================================================================

// The kit's clock gate has no formal model, so the bank loads on the
// ungated clock whenever the gate would open
module cx_gated_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (enable || test_mode) begin
      q <= d;
    end
  end

endmodule
