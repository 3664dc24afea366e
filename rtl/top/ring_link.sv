// ============================================================================
// ring_link.sv
// One direction of the strip ring's closing link
// ============================================================================

module ring_link #(
  parameter int WIDTH = 80
) (
  input  logic             clk,
  input  logic             reset,

  // sending partition, at the near end
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  // receiving partition, at the far end
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  // Strips travel as units, so the link is a plain pipeline of three
  // stages each way and holds no buffer. The stages load every cycle: an
  // enable would have to cross the die from the stage before. The far stage
  // is held inverted to save the kit's output inverters.
  logic [2:0]       valid_stage;
  logic [2:0]       ready_stage;
  logic [WIDTH-1:0] near_data;
  logic [WIDTH-1:0] middle_data;
  logic [WIDTH-1:0] far_data_inverted;

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
      ready_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], in_valid};
      ready_stage <= {ready_stage[1:0], out_ready};
    end
  end

  // Data
  always_ff @(posedge clk) begin
    near_data         <= in_data;
    middle_data       <= near_data;
    far_data_inverted <= ~middle_data;
  end

  assign out_valid = valid_stage[2];
  assign out_data  = ~far_data_inverted;
  assign in_ready  = ready_stage[2];

endmodule
