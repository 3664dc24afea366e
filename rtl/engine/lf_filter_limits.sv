// ============================================================================
// lf_filter_limits.sv
// Edge limits from filter level and sharpness
// ============================================================================

module lf_filter_limits (
  input  logic [5:0] level,
  input  logic [2:0] sharpness,
  output logic [7:0] limit_scaled,
  output logic [9:0] blimit_scaled,
  output logic [3:0] thresh_scaled
);

  logic [5:0] shifted;
  logic [3:0] ceiling;
  logic [5:0] limit;
  logic [7:0] blimit;

  // Interior limit
  always_comb begin
    if (sharpness > 3'd4) begin
      shifted = level >> 2;
    end else if (sharpness != 3'd0) begin
      shifted = level >> 1;
    end else begin
      shifted = level;
    end

    ceiling = 4'd9 - {1'b0, sharpness};

    if (sharpness != 3'd0 && shifted > {2'b00, ceiling}) begin
      limit = {2'b00, ceiling};
    end else if (shifted == 6'd0) begin
      limit = 6'd1;
    end else begin
      limit = shifted;
    end
  end

  // Edge limit and high-variance threshold
  assign blimit = {1'b0, level, 1'b0} + 8'd4 + {2'b00, limit};

  // Scale to 10-bit samples
  assign limit_scaled  = {limit, 2'b00};
  assign blimit_scaled = {blimit, 2'b00};
  assign thresh_scaled = {level[5:4], 2'b00};

endmodule
