// ============================================================================
// sram_port.sv
// Pin-channel registers and clock gate of one macro
// ============================================================================

module sram_port #(
  parameter int WIDTH           = 128,
  parameter bit OUTPUT_REGISTER = 1'b1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data,

  // macro side
  output logic             macro_clk,
  output logic             macro_enable,
  output logic             macro_write,
  output logic [7:0]       macro_address,
  output logic [WIDTH-1:0] macro_write_data,
  input  logic [WIDTH-1:0] macro_read_data
);

  // Input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
    end else begin
      macro_enable <= enable;
      macro_write  <= write & enable;
    end
  end

  // Address and data are stored inverted. The kit's flops have only QN, so
  // the macro pins then take QN directly, without an inverter for each bit.
  logic [7:0]       address_n;
  logic [WIDTH-1:0] write_data_n;

  always_ff @(posedge clk) begin
    if (enable) begin
      address_n    <= ~address;
      write_data_n <= ~write_data;
    end
  end

  assign macro_address    = ~address_n;
  assign macro_write_data = ~write_data_n;

  // Macro clock gate
  // The gate stays open during reset so that every register behind it sees the reset.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_enable | reset),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  // Output register
  generate
    if (OUTPUT_REGISTER) begin : g_output_register
      always_ff @(posedge clk) begin
        read_data <= macro_read_data;
      end
    end else begin : g_output_direct
      assign read_data = macro_read_data;
    end
  endgenerate

endmodule
