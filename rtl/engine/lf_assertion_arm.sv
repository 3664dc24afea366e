// ============================================================================
// lf_assertion_arm.sv
// Flag that arms a unit's assertions after a full reset
// ============================================================================

// Assertions judge the design only after a reset of at least eight cycles, as
// the interface requires. From a random start state the reset pipeline can pass
// a short pulse before the real reset arrives, which leaves the logic half
// reset. The count and the flag start clear in simulation; synthesis drops them
// with the assertions, which are their only loads.
module lf_assertion_arm (
  input  logic clk,
  input  logic reset,
  output logic armed
);

  logic [3:0] reset_cycles = 4'd0;
  logic       armed_flag   = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      armed_flag <= 1'b1;
    end
  end

  assign armed = armed_flag;

endmodule
