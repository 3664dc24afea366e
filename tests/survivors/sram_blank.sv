// ============================================================================
// sram_blank.sv
// Bank macro without contents, for proofs
// ============================================================================

// Proofs of the bank arbitration read no data, so every word reads zero
module sram_256x128 #(
  parameter int DATA_BITS       = 128,
  parameter bit OUTPUT_REGISTER = 1'b1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,
  input  logic                 enable,
  input  logic                 write,
  input  logic [7:0]           address,
  input  logic [DATA_BITS-1:0] write_data,
  output logic [DATA_BITS-1:0] read_data
);

  assign read_data = '0;

endmodule
