// ============================================================================
// level_unit.sv
// AV1 filter level of one 4x4 block
// ============================================================================

module level_unit (
  input  logic         clk,

  // block
  input  logic [1:0]   index,
  input  logic [2:0]   segment,
  input  logic [2:0]   reference,
  input  logic         mode_type,
  input  logic [27:0]  delta_lf,

  // frame configuration
  input  logic [23:0]  filter_levels,
  input  logic         delta_enabled,
  input  logic         delta_lf_present,
  input  logic         delta_lf_multi,
  input  logic         segmentation_enabled,
  input  logic [55:0]  ref_deltas,
  input  logic [13:0]  mode_deltas,
  input  logic [255:0] segment_features,

  output logic [5:0]   level
);

  // --------------------------------------------------------------------------
  // Stage 1: base level with delta_lf, operand selection
  // --------------------------------------------------------------------------

  logic signed [6:0] delta;
  logic signed [7:0] base_sum;
  logic [5:0]        base_clipped;
  logic [7:0]        feature;

  always_comb begin
    delta = '0;
    if (delta_lf_present) begin
      delta = delta_lf_multi ? delta_lf[7*index +: 7] : delta_lf[6:0];
    end
  end

  assign base_sum     = signed'({2'b00, filter_levels[6*index +: 6]}) + 8'(delta);
  assign base_clipped = base_sum < 8'sd0 ? 6'd0 : base_sum > 8'sd63 ? 6'd63 : base_sum[5:0];
  assign feature      = segment_features[32*segment + 8*index +: 8];

  logic              stage1_feature_on;
  logic signed [6:0] stage1_feature_value;
  logic [5:0]        stage1_base;
  logic signed [6:0] stage1_ref_delta;
  logic signed [6:0] stage1_mode_delta;

  always_ff @(posedge clk) begin
    stage1_base          <= base_clipped;
    stage1_feature_on    <= segmentation_enabled & feature[7];
    stage1_feature_value <= feature[6:0];
    stage1_ref_delta     <= ref_deltas[7*reference +: 7];
    stage1_mode_delta    <= (reference == 3'd0) ? 7'sd0 : mode_deltas[7*mode_type +: 7];
  end

  // --------------------------------------------------------------------------
  // Stage 2: segment feature
  // --------------------------------------------------------------------------

  logic signed [7:0] segment_sum;
  logic [5:0]        segment_clipped;

  assign segment_sum     = signed'({2'b00, stage1_base}) + 8'(stage1_feature_value);
  assign segment_clipped = segment_sum < 8'sd0 ? 6'd0 : segment_sum > 8'sd63 ? 6'd63 : segment_sum[5:0];

  logic [5:0]        stage2_level;
  logic signed [6:0] stage2_ref_delta;
  logic signed [6:0] stage2_mode_delta;

  always_ff @(posedge clk) begin
    stage2_level      <= stage1_feature_on ? segment_clipped : stage1_base;
    stage2_ref_delta  <= stage1_ref_delta;
    stage2_mode_delta <= stage1_mode_delta;
  end

  // --------------------------------------------------------------------------
  // Stage 3: reference and mode deltas, scaled by the level before them
  // --------------------------------------------------------------------------

  logic signed [8:0]  ref_scaled;
  logic signed [8:0]  mode_scaled;
  logic signed [9:0]  delta_sum;
  logic [5:0]         delta_clipped;

  assign ref_scaled    = stage2_level[5] ? {stage2_ref_delta[6], stage2_ref_delta, 1'b0} : 9'(stage2_ref_delta);
  assign mode_scaled   = stage2_level[5] ? {stage2_mode_delta[6], stage2_mode_delta, 1'b0} : 9'(stage2_mode_delta);
  assign delta_sum     = signed'({4'b0000, stage2_level}) + 10'(ref_scaled) + 10'(mode_scaled);
  assign delta_clipped = delta_sum < 10'sd0 ? 6'd0 : delta_sum > 10'sd63 ? 6'd63 : delta_sum[5:0];

  always_ff @(posedge clk) begin
    level <= delta_enabled ? delta_clipped : stage2_level;
  end

endmodule
