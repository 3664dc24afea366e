// ============================================================================
// reset_block.sv
// Reset synchronizers, port enables and partition resets
// ============================================================================

module reset_block (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       entropy_clk,
  input  logic       entropy_rst_n,
  output logic       core_reset,
  output logic       core_port_enable,
  output logic       entropy_reset,
  output logic       entropy_port_enable,
  output logic       entropy_reset_core,
  output logic [3:0] engine_reset_n
);

  // Each domain's port enable falls one cycle before its logic enters reset
  // and rises one cycle after the logic leaves it, so a ready output never
  // accepts a beat at an edge where the logic behind it is in reset.

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  logic core_rst_n_sync;

  reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    core_reset       <= !core_rst_n_sync;
    core_port_enable <= core_rst_n_sync && !core_reset;
  end

  // Partition resets
  // One register under each partition, so all four engines leave reset together.
  always_ff @(posedge core_clk) begin
    engine_reset_n <= {4{core_rst_n_sync}};
  end

  // --------------------------------------------------------------------------
  // Entropy domain
  // --------------------------------------------------------------------------

  logic entropy_rst_n_sync;
  logic core_rst_n_entropy;
  logic entropy_request;

  reset_sync u_entropy_sync (
    .clk        (entropy_clk),
    .rst_n      (entropy_rst_n),
    .rst_n_sync (entropy_rst_n_sync)
  );

  // The FIFO write side also stays in reset while the core is in reset
  bit_sync u_core_reset_sync (
    .clk      (entropy_clk),
    .data_in  (core_rst_n_sync),
    .data_out (core_rst_n_entropy)
  );

  assign entropy_request = !entropy_rst_n_sync || !core_rst_n_entropy;

  always_ff @(posedge entropy_clk) begin
    entropy_reset       <= entropy_request;
    entropy_port_enable <= !entropy_request && !entropy_reset;
  end

  // --------------------------------------------------------------------------
  // Entropy reset seen in the core domain
  // --------------------------------------------------------------------------

  logic entropy_rst_n_core_sync;

  reset_sync u_entropy_core_sync (
    .clk        (core_clk),
    .rst_n      (entropy_rst_n),
    .rst_n_sync (entropy_rst_n_core_sync)
  );

  assign entropy_reset_core = !entropy_rst_n_core_sync;

endmodule
