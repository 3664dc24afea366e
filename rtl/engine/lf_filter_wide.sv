// ============================================================================
// lf_filter_wide.sv
// Wide filter sums for one filter length
// ============================================================================

module lf_filter_wide #(
  parameter int HALF = 3
) (
  input  logic [139:0]       pixels,
  output logic [20*HALF-1:0] filtered
);

  // HALF is 2 for six taps, 3 for eight taps and 6 for the thirteen-tap filter
  localparam int LOG2_SIZE = (HALF == 6) ? 4 : 3;
  localparam int CENTER    = (HALF == 3) ? 0 : 1;

  // Weight of sample k (-7 = p6 .. 6 = q6) in the output at position i
  function automatic int tap_weight(int i, int k);
    int weight;
    int position;
    weight = 0;
    for (int j = -HALF; j <= HALF; j++) begin
      position = i + j;
      if (position < -(HALF + 1)) begin
        position = -(HALF + 1);
      end
      if (position > HALF) begin
        position = HALF;
      end
      if (position == k) begin
        weight = weight + ((j >= -CENTER && j <= CENTER) ? 2 : 1);
      end
    end
    return weight;
  endfunction

  for (genvar m = 0; m < 2 * HALF; m++) begin : g_output
    logic [13:0] sum;

    // Weights are split into shifted copies so the sum maps to one adder tree
    always_comb begin
      sum = 14'(1 << (LOG2_SIZE - 1));
      for (int k = 0; k < 14; k++) begin
        for (int b = 0; b < 3; b++) begin
          if (((tap_weight(m - HALF, k - 7) >> b) & 1) != 0) begin
            sum = sum + (14'(pixels[10*k +: 10]) << b);
          end
        end
      end
    end

    assign filtered[10*m +: 10] = sum[LOG2_SIZE +: 10];
  end

endmodule
