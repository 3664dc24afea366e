// ============================================================================
// clock_gate_latch.sv
// Latch clock gate, for proofs that read FIFO data
// ============================================================================

// The enable is latched while the clock is low, as in the kit's gate cell, so
// a gated register loads only in cycles that enable it. The proofs turn the
// gate into a clock enable (formalff -declockgate), which needs the AND below
// as a bitwise operator.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable || test_enable;
    end
  end

  assign gated_clk = clk & enable_latch;

endmodule
