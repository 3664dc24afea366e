// ============================================================================
// mode_info_path.sv
// Mode-info crossing, decoding and edge-parameter generation
// ============================================================================

module mode_info_path (
  input  logic        entropy_clk,
  input  logic        entropy_reset,
  input  logic        entropy_port_enable,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        entropy_reset_core,
  input  logic        test_mode,

  // mode-info port
  input  logic [63:0] mode_info_data,
  input  logic        mode_info_valid,
  output logic        mode_info_ready,

  // frame starts
  input  logic        frame_valid,
  input  logic [3:0]  frame_number,
  input  logic [19:0] frame_size,
  output logic        frame_ready,

  // edge stream
  output logic [63:0] edge_data,
  output logic        edge_valid,
  input  logic        edge_ready
);

  // --------------------------------------------------------------------------
  // Crossing FIFO
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_pop;

  mode_info_fifo u_fifo (
    .entropy_clk     (entropy_clk),
    .entropy_reset   (entropy_reset),
    .port_enable     (entropy_port_enable),
    .mode_info_data  (mode_info_data),
    .mode_info_valid (mode_info_valid),
    .mode_info_ready (mode_info_ready),
    .core_clk        (core_clk),
    .read_reset      (core_reset | entropy_reset_core),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_pop        (head_pop)
  );

  // --------------------------------------------------------------------------
  // Packet decoder
  // --------------------------------------------------------------------------

  logic         record_write;
  logic         record_write_bank;
  logic [7:0]   record_write_address;
  logic [31:0]  record_write_data;
  logic         token_valid;
  logic         token_filtered;
  logic         token_bank;
  logic [6:0]   token_column;
  logic [6:0]   token_row;
  logic         token_take;
  logic         release_valid;
  logic         release_bank;
  logic         generator_idle;
  logic [3:0]   current_number;
  logic [9:0]   current_width8;
  logic [9:0]   current_height8;
  logic [6:0]   current_columns;
  logic [6:0]   current_rows;
  logic         current_paired;
  logic [27:0]  delta_lf_bank0;
  logic [27:0]  delta_lf_bank1;
  logic [23:0]  filter_levels;
  logic [2:0]   sharpness;
  logic         delta_enabled;
  logic         delta_lf_present;
  logic         delta_lf_multi;
  logic         segmentation_enabled;
  logic [55:0]  ref_deltas;
  logic [13:0]  mode_deltas;
  logic [255:0] segment_features;

  packet_decoder u_decoder (
    .clk                  (core_clk),
    .reset                (core_reset),
    .entropy_reset_core   (entropy_reset_core),
    .head_valid           (head_valid),
    .head_data            (head_data),
    .head_pop             (head_pop),
    .frame_valid          (frame_valid),
    .frame_number         (frame_number),
    .frame_size           (frame_size),
    .frame_ready          (frame_ready),
    .record_write         (record_write),
    .record_bank          (record_write_bank),
    .record_address       (record_write_address),
    .record_data          (record_write_data),
    .token_valid          (token_valid),
    .token_filtered       (token_filtered),
    .token_bank           (token_bank),
    .token_column         (token_column),
    .token_row            (token_row),
    .token_take           (token_take),
    .release_valid        (release_valid),
    .release_bank         (release_bank),
    .generator_idle       (generator_idle),
    .current_number       (current_number),
    .current_width8       (current_width8),
    .current_height8      (current_height8),
    .current_columns      (current_columns),
    .current_rows         (current_rows),
    .current_paired       (current_paired),
    .delta_lf_bank0       (delta_lf_bank0),
    .delta_lf_bank1       (delta_lf_bank1),
    .filter_levels        (filter_levels),
    .sharpness            (sharpness),
    .delta_enabled        (delta_enabled),
    .delta_lf_present     (delta_lf_present),
    .delta_lf_multi       (delta_lf_multi),
    .segmentation_enabled (segmentation_enabled),
    .ref_deltas           (ref_deltas),
    .mode_deltas          (mode_deltas),
    .segment_features     (segment_features)
  );

  // --------------------------------------------------------------------------
  // Mode-info RAM, one superblock per bank
  // --------------------------------------------------------------------------

  logic        record_read;
  logic        record_read_bank;
  logic [7:0]  record_read_address;
  logic [31:0] record_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_records
    logic bank_write;
    logic bank_read;
    logic macro_reset;

    // A register beside each macro holds its clock gate open in reset. The
    // gate is clocked well ahead of the registers for the macro's input
    // hold, so its enable can't wait for the shared reset tree.
    always_ff @(posedge core_clk) begin
      macro_reset <= core_reset;
    end

    // The decoder never writes the bank that the generator reads
    assign bank_write = record_write & (record_write_bank == 1'(b));
    assign bank_read  = record_read & (record_read_bank == 1'(b));

    sram_256x32 u_records (
      .clk        (core_clk),
      .reset      (macro_reset),
      .test_mode  (test_mode),
      .enable     (bank_write | bank_read),
      .write      (bank_write),
      .address    (bank_write ? record_write_address : record_read_address),
      .write_data (record_write_data),
      .read_data  (record_read_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Edge generator
  // --------------------------------------------------------------------------

  edge_generator u_generator (
    .clk                  (core_clk),
    .reset                (core_reset),
    .test_mode            (test_mode),
    .token_valid          (token_valid),
    .token_filtered       (token_filtered),
    .token_bank           (token_bank),
    .token_column         (token_column),
    .token_row            (token_row),
    .token_take           (token_take),
    .release_valid        (release_valid),
    .release_bank         (release_bank),
    .generator_idle       (generator_idle),
    .frame_number         (current_number),
    .width8               (current_width8),
    .height8              (current_height8),
    .columns              (current_columns),
    .rows                 (current_rows),
    .paired               (current_paired),
    .delta_lf_bank0       (delta_lf_bank0),
    .delta_lf_bank1       (delta_lf_bank1),
    .filter_levels        (filter_levels),
    .sharpness            (sharpness),
    .delta_enabled        (delta_enabled),
    .delta_lf_present     (delta_lf_present),
    .delta_lf_multi       (delta_lf_multi),
    .segmentation_enabled (segmentation_enabled),
    .ref_deltas           (ref_deltas),
    .mode_deltas          (mode_deltas),
    .segment_features     (segment_features),
    .record_read          (record_read),
    .record_read_bank     (record_read_bank),
    .record_read_address  (record_read_address),
    .record_data_bank0    (record_read_data[0]),
    .record_data_bank1    (record_read_data[1]),
    .edge_data            (edge_data),
    .edge_valid           (edge_valid),
    .edge_ready           (edge_ready)
  );

endmodule
