// ============================================================================
// fakeram_256x128.sv
// Simulation model of the fakeram_256x128 macro
// ============================================================================

// The kit's model ORs a write into the old word. Here a write replaces the word,
// and the read port returns the stored word of the addressed row.
module fakeram_256x128 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [128-1:0] wd_in,
  output logic [128-1:0] rd_out
);

  logic [128-1:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
