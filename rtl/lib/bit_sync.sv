// ============================================================================
// bit_sync.sv
// Two-flop synchronizer for one level signal
// ============================================================================

module bit_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_n;

  // Non-scan flops with their asynchronous pins tied off, so scan insertion
  // leaves both stages alone. Two QN stages give the input's own polarity.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (data_in),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (data_out)
  );

endmodule
