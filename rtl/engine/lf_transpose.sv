// ============================================================================
// lf_transpose.sv
// Transpose buffer: row writes, registered column reads
// ============================================================================

module lf_transpose #(
  parameter int COLUMNS      = 8,
  parameter int COLUMN_BITS  = 3,
  parameter int ROWS         = 71
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_mode,
  input  logic                     write,
  input  logic [6:0]               write_row,
  input  logic [COLUMNS*10-1:0]    write_data,
  input  logic                     read,
  input  logic [COLUMN_BITS-1:0]   read_column,
  output logic [ROWS*10-1:0]       column_data
);

  logic [ROWS-1:0][COLUMNS*10-1:0] cells;

  // Row writes, a clock gate a row
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                  row_clk;
    logic [COLUMNS*10-1:0] row;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((write && (write_row == 7'(r))) || reset),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= write_data;
    end

    assign cells[r] = row;
  end

  // Column read, a stage of its own
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read || reset),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      column_data[10*r +: 10] <= cells[r][10*read_column +: 10];
    end
  end

endmodule
