// ============================================================================
// sram_256x32.sv
// Wrapper of the fakeram7_256x32 macro
// ============================================================================

module sram_256x32 #(
  parameter int DATA_BITS       = 32,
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

  logic                 macro_clk;
  logic                 macro_enable;
  logic                 macro_write;
  logic [7:0]           macro_address;
  logic [DATA_BITS-1:0] macro_write_data;
  logic [32-1:0]        macro_read_data;

  sram_port #(
    .WIDTH           (DATA_BITS),
    .OUTPUT_REGISTER (OUTPUT_REGISTER)
  ) u_port (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .enable           (enable),
    .write            (write),
    .address          (address),
    .write_data       (write_data),
    .read_data        (read_data),
    .macro_clk        (macro_clk),
    .macro_enable     (macro_enable),
    .macro_write      (macro_write),
    .macro_address    (macro_address),
    .macro_write_data (macro_write_data),
    .macro_read_data  (macro_read_data[DATA_BITS-1:0])
  );

  // Unused data bits
  // Bits above DATA_BITS are written as 0 straight from a tie, so no pin-channel
  // register holds a constant, and their read data is left unread.
  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (32'(macro_write_data)),
    .rd_out  (macro_read_data)
  );

endmodule
