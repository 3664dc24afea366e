// ============================================================================
// reset_sync.sv
// Reset synchronizer, synchronous assertion and release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic first_n;

  // Both edges of the pin are synchronized, so no register or port sees the
  // reset change between clock edges. The stages are the kit's asynchronous
  // flop with its reset pins tied off, so scan insertion leaves them alone.
  // Two QN stages give the pin's own polarity.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (rst_n),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (rst_n_sync)
  );

endmodule
