// ============================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assertion, synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic first_n;

  // The kit's asynchronous flop has only QN. The first stage is preset (QN high) and
  // the second cleared (QN low) by the reset, so QN of the second stage is the
  // active-low synchronized reset without an inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (rst_n_sync)
  );

endmodule
