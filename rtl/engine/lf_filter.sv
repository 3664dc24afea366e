// ============================================================================
// lf_filter.sv
// Loop filter datapath for one edge position
// ============================================================================

module lf_filter
  import broom_lf_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 in_valid,
  input  logic [1:0]           in_length,
  input  logic                 in_chroma,
  input  logic [5:0]           in_level,
  input  logic [2:0]           in_sharpness,
  input  logic [139:0]         in_pixels,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [139:0]         out_pixels,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [9:0] sample(input logic [139:0] pixels, input int k);
    return pixels[10*k +: 10];
  endfunction

  function automatic logic [9:0] abs_difference(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // |a - b| <= 4, the flatness threshold at 10 bits
  function automatic logic near(input logic [9:0] a, input logic [9:0] b);
    logic [10:0] offset;
    offset = {1'b0, a} - {1'b0, b} + 11'd4;
    return offset <= 11'd8;
  endfunction

  function automatic logic [9:0] clip_pixel(input logic signed [11:0] value);
    if (value < 0) begin
      return 10'd0;
    end else if (value > 12'sd1023) begin
      return 10'd1023;
    end
    return value[9:0];
  endfunction

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic                 valid_0;
  logic [1:0]           length_0;
  logic                 chroma_0;
  logic [5:0]           level_0;
  logic [2:0]           sharpness_0;
  logic [139:0]         pixels_0;
  logic [TAG_WIDTH-1:0] tag_0;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    length_0    <= in_length;
    chroma_0    <= in_chroma;
    level_0     <= in_level;
    sharpness_0 <= in_sharpness;
    pixels_0    <= in_pixels;
    tag_0       <= in_tag;
  end

  // --------------------------------------------------------------------------
  // Stage 1: limits, sample differences, flatness
  // --------------------------------------------------------------------------

  logic [7:0]  limit_next;
  logic [9:0]  blimit_next;
  logic [3:0]  thresh_next;

  lf_filter_limits u_limits (
    .level         (level_0),
    .sharpness     (sharpness_0),
    .limit_scaled  (limit_next),
    .blimit_scaled (blimit_next),
    .thresh_scaled (thresh_next)
  );

  logic [9:0] p0_0, p1_0, p2_0, p3_0, p4_0, p5_0, p6_0;
  logic [9:0] q0_0, q1_0, q2_0, q3_0, q4_0, q5_0, q6_0;

  assign p6_0 = sample(pixels_0, 0);
  assign p5_0 = sample(pixels_0, 1);
  assign p4_0 = sample(pixels_0, 2);
  assign p3_0 = sample(pixels_0, 3);
  assign p2_0 = sample(pixels_0, 4);
  assign p1_0 = sample(pixels_0, 5);
  assign p0_0 = sample(pixels_0, 6);
  assign q0_0 = sample(pixels_0, 7);
  assign q1_0 = sample(pixels_0, 8);
  assign q2_0 = sample(pixels_0, 9);
  assign q3_0 = sample(pixels_0, 10);
  assign q4_0 = sample(pixels_0, 11);
  assign q5_0 = sample(pixels_0, 12);
  assign q6_0 = sample(pixels_0, 13);

  // Narrow filter operands
  logic signed [10:0] p1_minus_q1;
  logic signed [9:0]  outer_term_next;
  logic signed [10:0] inner_delta_next;

  assign p1_minus_q1      = $signed({1'b0, p1_0}) - $signed({1'b0, q1_0});
  assign inner_delta_next = $signed({1'b0, q0_0}) - $signed({1'b0, p0_0});

  always_comb begin
    if (p1_minus_q1 < -11'sd512) begin
      outer_term_next = -10'sd512;
    end else if (p1_minus_q1 > 11'sd511) begin
      outer_term_next = 10'sd511;
    end else begin
      outer_term_next = p1_minus_q1[9:0];
    end
  end

  // Stage 1 registers
  logic                 valid_1;
  logic [1:0]           length_1;
  logic                 chroma_1;
  logic                 enable_1;
  logic [139:0]         pixels_1;
  logic [TAG_WIDTH-1:0] tag_1;
  logic [7:0]           limit_1;
  logic [9:0]           blimit_1;
  logic [3:0]           thresh_1;
  logic [9:0]           difference_p10_1;
  logic [9:0]           difference_q10_1;
  logic [9:0]           difference_p21_1;
  logic [9:0]           difference_q21_1;
  logic [9:0]           difference_p32_1;
  logic [9:0]           difference_q32_1;
  logic [9:0]           difference_pq0_1;
  logic [8:0]           difference_pq1_half_1;
  logic                 flat_inner_1;
  logic                 flat_outer_1;
  logic                 flat_wide_1;
  logic signed [9:0]    outer_term_1;
  logic signed [10:0]   inner_delta_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    length_1              <= length_0;
    chroma_1              <= chroma_0;
    enable_1              <= (length_0 != LENGTH_OFF) && (level_0 != 6'd0);
    pixels_1              <= pixels_0;
    tag_1                 <= tag_0;
    limit_1               <= limit_next;
    blimit_1              <= blimit_next;
    thresh_1              <= thresh_next;
    difference_p10_1      <= abs_difference(p1_0, p0_0);
    difference_q10_1      <= abs_difference(q1_0, q0_0);
    difference_p21_1      <= abs_difference(p2_0, p1_0);
    difference_q21_1      <= abs_difference(q2_0, q1_0);
    difference_p32_1      <= abs_difference(p3_0, p2_0);
    difference_q32_1      <= abs_difference(q3_0, q2_0);
    difference_pq0_1      <= abs_difference(p0_0, q0_0);
    difference_pq1_half_1 <= 9'(abs_difference(p1_0, q1_0) >> 1);
    flat_inner_1          <= near(p1_0, p0_0) && near(q1_0, q0_0) && near(p2_0, p0_0) && near(q2_0, q0_0);
    flat_outer_1          <= near(p3_0, p0_0) && near(q3_0, q0_0);
    flat_wide_1           <= near(p4_0, p0_0) && near(q4_0, q0_0) && near(p5_0, p0_0) && near(q5_0, q0_0)
                             && near(p6_0, p0_0) && near(q6_0, q0_0);
    outer_term_1          <= outer_term_next;
    inner_delta_1         <= inner_delta_next;
  end

  // --------------------------------------------------------------------------
  // Stage 2: masks, filter choice, narrow filter value, wide sums
  // --------------------------------------------------------------------------

  // Filter mask
  logic        length_four;
  logic        length_six;
  logic        over_limit;
  logic        over_blimit;
  logic [11:0] edge_step;
  logic        filter_mask;
  logic        hev_mask;
  logic        flat_mask;
  logic        flat_mask_wide;

  assign length_four = (length_1 == LENGTH_4);
  assign length_six  = chroma_1 && !length_four;
  assign edge_step   = {1'b0, difference_pq0_1, 1'b0} + {3'b000, difference_pq1_half_1};
  assign over_blimit = edge_step > {2'b00, blimit_1};

  always_comb begin
    over_limit = (difference_p10_1 > {2'b00, limit_1}) || (difference_q10_1 > {2'b00, limit_1});
    if (!length_four) begin
      over_limit = over_limit || (difference_p21_1 > {2'b00, limit_1})
                              || (difference_q21_1 > {2'b00, limit_1});
    end
    if (!length_four && !length_six) begin
      over_limit = over_limit || (difference_p32_1 > {2'b00, limit_1})
                              || (difference_q32_1 > {2'b00, limit_1});
    end
  end

  assign filter_mask    = enable_1 && !over_limit && !over_blimit;
  assign hev_mask       = (difference_p10_1 > {6'd0, thresh_1}) || (difference_q10_1 > {6'd0, thresh_1});
  assign flat_mask      = !length_four && flat_inner_1 && (length_six || flat_outer_1);
  assign flat_mask_wide = flat_mask && flat_wide_1;

  // Filter choice
  logic select_narrow_next;
  logic select_six_next;
  logic select_eight_next;
  logic select_thirteen_next;

  assign select_narrow_next   = filter_mask && !flat_mask;
  assign select_six_next      = filter_mask && flat_mask && length_six && !select_thirteen_next;
  assign select_eight_next    = filter_mask && flat_mask && !length_six && !select_thirteen_next;
  assign select_thirteen_next = filter_mask && (length_1 == LENGTH_14) && flat_mask_wide;

  // Narrow filter value
  logic signed [12:0] base_sum;
  logic signed [9:0]  base;
  logic signed [6:0]  base_eighth;
  logic signed [7:0]  round_four;
  logic signed [7:0]  round_three;
  logic signed [6:0]  filter1_next;
  logic signed [6:0]  filter2_next;

  assign base_sum = 13'(inner_delta_1) * 13'sd3 + (hev_mask ? 13'(outer_term_1) : 13'sd0);

  always_comb begin
    if (base_sum < -13'sd512) begin
      base = -10'sd512;
    end else if (base_sum > 13'sd511) begin
      base = 10'sd511;
    end else begin
      base = base_sum[9:0];
    end
  end

  // (base + 4) >> 3 and (base + 3) >> 3 with the upper clamp, done on the eighth
  assign base_eighth  = base[9:3];
  assign round_four   = 8'(base_eighth) + 8'(base[2]);
  assign round_three  = 8'(base_eighth) + 8'(base[2] && (base[1] || base[0]));
  assign filter1_next = (round_four > 8'sd63) ? 7'sd63 : round_four[6:0];
  assign filter2_next = (round_three > 8'sd63) ? 7'sd63 : round_three[6:0];

  // Wide filters
  logic [39:0]  six_next;
  logic [59:0]  eight_next;
  logic [119:0] thirteen_next;

  lf_filter_wide #(.HALF(2)) u_six (
    .pixels   (pixels_1),
    .filtered (six_next)
  );

  lf_filter_wide #(.HALF(3)) u_eight (
    .pixels   (pixels_1),
    .filtered (eight_next)
  );

  lf_filter_wide #(.HALF(6)) u_thirteen (
    .pixels   (pixels_1),
    .filtered (thirteen_next)
  );

  // Stage 2 registers
  logic                 valid_2;
  logic [139:0]         pixels_2;
  logic [TAG_WIDTH-1:0] tag_2;
  logic                 select_narrow_2;
  logic                 select_six_2;
  logic                 select_eight_2;
  logic                 select_thirteen_2;
  logic                 hev_2;
  logic signed [6:0]    filter1_2;
  logic signed [6:0]    filter2_2;
  logic [39:0]          six_2;
  logic [59:0]          eight_2;
  logic [119:0]         thirteen_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    pixels_2          <= pixels_1;
    tag_2             <= tag_1;
    select_narrow_2   <= select_narrow_next;
    select_six_2      <= select_six_next;
    select_eight_2    <= select_eight_next;
    select_thirteen_2 <= select_thirteen_next;
    hev_2             <= hev_mask;
    filter1_2         <= filter1_next;
    filter2_2         <= filter2_next;
    six_2             <= six_next;
    eight_2           <= eight_next;
    thirteen_2        <= thirteen_next;
  end

  // --------------------------------------------------------------------------
  // Stage 3: narrow filter outputs, output select
  // --------------------------------------------------------------------------

  logic [9:0] p1_2, p0_2, q0_2, q1_2;

  assign p1_2 = sample(pixels_2, 5);
  assign p0_2 = sample(pixels_2, 6);
  assign q0_2 = sample(pixels_2, 7);
  assign q1_2 = sample(pixels_2, 8);

  // p1 + Round2(filter1, 1) and q1 - Round2(filter1, 1) as one halved sum each
  logic signed [12:0] p1_twice;
  logic signed [12:0] q1_twice;
  logic [9:0]         narrow_p1;
  logic [9:0]         narrow_p0;
  logic [9:0]         narrow_q0;
  logic [9:0]         narrow_q1;

  assign p1_twice  = $signed({2'b00, p1_2, 1'b0}) + 13'(filter1_2) + 13'sd1;
  assign q1_twice  = $signed({2'b00, q1_2, 1'b0}) - 13'(filter1_2);
  assign narrow_p1 = clip_pixel(12'(p1_twice >>> 1));
  assign narrow_q1 = clip_pixel(12'(q1_twice >>> 1));
  assign narrow_p0 = clip_pixel($signed({2'b00, p0_2}) + 12'(filter2_2));
  assign narrow_q0 = clip_pixel($signed({2'b00, q0_2}) - 12'(filter1_2));

  logic [139:0] pixels_next;

  always_comb begin
    pixels_next = pixels_2;
    if (select_thirteen_2) begin
      pixels_next[129:10] = thirteen_2;
    end
    if (select_eight_2) begin
      pixels_next[99:40] = eight_2;
    end
    if (select_six_2) begin
      pixels_next[89:50] = six_2;
    end
    if (select_narrow_2) begin
      pixels_next[69:60] = narrow_p0;
      pixels_next[79:70] = narrow_q0;
      if (!hev_2) begin
        pixels_next[59:50] = narrow_p1;
        pixels_next[89:80] = narrow_q1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    out_pixels <= pixels_next;
    out_tag    <= tag_2;
  end

endmodule
