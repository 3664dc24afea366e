// ============================================================================
// reset_block.sv
// Reset synchronizers and per-partition reset registers
// ============================================================================

module reset_block (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       entropy_clk,
  input  logic       entropy_rst_n,
  output logic       core_reset,
  output logic       entropy_reset,
  output logic       entropy_reset_core,
  output logic [3:0] engine_reset_n
);

  logic core_rst_n_sync;
  logic entropy_rst_n_sync;
  logic entropy_rst_n_core_sync;
  logic entropy_side_rst_n;

  // Core domain
  reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  assign core_reset = !core_rst_n_sync;

  // Entropy domain
  // The FIFO write side also stays in reset while the core pin is low.
  assign entropy_side_rst_n = entropy_rst_n && core_rst_n;

  reset_sync u_entropy_sync (
    .clk        (entropy_clk),
    .rst_n      (entropy_side_rst_n),
    .rst_n_sync (entropy_rst_n_sync)
  );

  assign entropy_reset = !entropy_rst_n_sync;

  // Entropy reset seen in the core domain
  reset_sync u_entropy_core_sync (
    .clk        (core_clk),
    .rst_n      (entropy_rst_n),
    .rst_n_sync (entropy_rst_n_core_sync)
  );

  assign entropy_reset_core = !entropy_rst_n_core_sync;

  // Partition resets
  // One register under each partition, so all four engines leave reset together.
  always_ff @(posedge core_clk) begin
    engine_reset_n <= {4{core_rst_n_sync}};
  end

endmodule
