// ============================================================================
// clock_gate_open.sv
// Clock gate held open, for proofs on one clock
// ============================================================================

// The proofs run on one clock, so every gated register is clocked each cycle.
// Only FIFO slot data sits behind these gates, and no proof depends on it.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
