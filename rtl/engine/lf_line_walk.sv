// ============================================================================
// lf_line_walk.sv
// Walks the pixel words of the line-buffer rows
// ============================================================================

module lf_line_walk
  import lf_engine_pkg::*;
#(
  parameter logic signed [7:0] LUMA_FIRST   = -8'sd7,
  parameter logic signed [7:0] CHROMA_FIRST = -8'sd3
) (
  input  logic              clk,
  input  logic              restart,
  input  logic              step,
  output logic [1:0]        plane,
  output logic signed [7:0] row,
  output logic [2:0]        word
);

  // Luma rows first, 8 words each, then 3 rows of each chroma plane, 4 words each
  logic last_word;
  logic last_row;

  assign last_word = word == ((plane == PLANE_LUMA) ? 3'd7 : 3'd3);
  assign last_row  = row == ((plane == PLANE_LUMA) ? LUMA_FIRST + 8'sd6 : CHROMA_FIRST + 8'sd2);

  always_ff @(posedge clk) begin
    if (restart) begin
      plane <= PLANE_LUMA;
      row   <= LUMA_FIRST;
      word  <= '0;
    end else if (step) begin
      word <= word + 1'b1;
      if (last_word) begin
        word <= '0;
        row  <= row + 8'sd1;
        if (last_row) begin
          plane <= plane + 1'b1;
          row   <= CHROMA_FIRST;
        end
      end
    end
  end

endmodule
