// ============================================================================
// broom_lf.sv
// Broom-LF deblocking filter, top level
// ============================================================================

module broom_lf
  import broom_lf_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         entropy_clk,
  input  logic         entropy_rst_n,

  input  logic [159:0] pixel_in_data,
  input  logic         pixel_in_start,
  input  logic [3:0]   pixel_in_frame,
  input  logic [19:0]  pixel_in_size,
  input  logic         pixel_in_valid,
  output logic         pixel_in_ready,

  output logic [159:0] pixel_out_data,
  output logic         pixel_out_start,
  output logic [3:0]   pixel_out_frame,
  output logic         pixel_out_valid,
  input  logic         pixel_out_ready,

  input  logic [63:0]  mode_info_data,
  input  logic         mode_info_valid,
  output logic         mode_info_ready,

  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_reset;
  logic       core_port_enable;
  logic       entropy_reset;
  logic       entropy_port_enable;
  logic       entropy_reset_core;
  logic [3:0] engine_reset_n;

  reset_block u_reset (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .entropy_clk         (entropy_clk),
    .entropy_rst_n       (entropy_rst_n),
    .core_reset          (core_reset),
    .core_port_enable    (core_port_enable),
    .entropy_reset       (entropy_reset),
    .entropy_port_enable (entropy_port_enable),
    .entropy_reset_core  (entropy_reset_core),
    .engine_reset_n      (engine_reset_n)
  );

  // ==========================================================================
  // Mode info
  // ==========================================================================

  logic        frame_valid;
  logic [3:0]  frame_number;
  logic [19:0] frame_size;
  logic        frame_ready;
  logic [63:0] edge_data;
  logic        edge_valid;
  logic        edge_ready;

  mode_info_path u_mode_info (
    .entropy_clk        (entropy_clk),
    .entropy_reset      (entropy_reset),
    .entropy_port_enable (entropy_port_enable),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .entropy_reset_core (entropy_reset_core),
    .test_mode          (test_mode),
    .mode_info_data     (mode_info_data),
    .mode_info_valid    (mode_info_valid),
    .mode_info_ready    (mode_info_ready),
    .frame_valid        (frame_valid),
    .frame_number       (frame_number),
    .frame_size         (frame_size),
    .frame_ready        (frame_ready),
    .edge_data          (edge_data),
    .edge_valid         (edge_valid),
    .edge_ready         (edge_ready)
  );

  // ==========================================================================
  // Dispatcher
  // ==========================================================================

  logic [3:0][159:0] engine_pixel_data;
  logic [3:0]        engine_pixel_valid;
  logic [3:0]        engine_pixel_ready;
  logic [3:0][63:0]  engine_edge_data;
  logic [3:0]        engine_edge_valid;
  logic [3:0]        engine_edge_ready;
  logic              header_push;
  logic [6:0]        header_column;
  logic [1:0]        header_engine;
  logic              header_first_row;
  logic              header_last_row;
  logic              line_space;
  logic              collector_space;

  dispatcher u_dispatcher (
    .clk                (core_clk),
    .reset              (core_reset),
    .port_enable        (core_port_enable),
    .pixel_in_data      (pixel_in_data),
    .pixel_in_start     (pixel_in_start),
    .pixel_in_frame     (pixel_in_frame),
    .pixel_in_size      (pixel_in_size),
    .pixel_in_valid     (pixel_in_valid),
    .pixel_in_ready     (pixel_in_ready),
    .frame_valid        (frame_valid),
    .frame_number       (frame_number),
    .frame_size         (frame_size),
    .frame_ready        (frame_ready),
    .edge_data          (edge_data),
    .edge_valid         (edge_valid),
    .edge_ready         (edge_ready),
    .header_push        (header_push),
    .header_column      (header_column),
    .header_engine      (header_engine),
    .header_first_row   (header_first_row),
    .header_last_row    (header_last_row),
    .header_space       (line_space && collector_space),
    .engine_pixel_data  (engine_pixel_data),
    .engine_pixel_valid (engine_pixel_valid),
    .engine_pixel_ready (engine_pixel_ready),
    .engine_edge_data   (engine_edge_data),
    .engine_edge_valid  (engine_edge_valid),
    .engine_edge_ready  (engine_edge_ready)
  );

  // ==========================================================================
  // Line buffer
  // ==========================================================================

  logic [3:0][6:0]   line_request_column;
  logic [3:0][4:0]   line_request_word;
  logic [3:0]        line_request_valid;
  logic [3:0]        line_request_ready;
  logic [3:0][239:0] line_data_data;
  logic [3:0]        line_data_valid;
  logic [3:0][6:0]   line_write_column;
  logic [3:0][4:0]   line_write_word;
  logic [3:0][239:0] line_write_data;
  logic [3:0]        line_write_valid;
  logic [3:0]        line_write_ready;

  line_buffer u_line_buffer (
    .clk                 (core_clk),
    .reset               (core_reset),
    .test_mode           (test_mode),
    .header_push         (header_push),
    .header_column       (header_column),
    .header_engine       (header_engine),
    .header_first_row    (header_first_row),
    .header_last_row     (header_last_row),
    .space               (line_space),
    .line_request_column (line_request_column),
    .line_request_word   (line_request_word),
    .line_request_valid  (line_request_valid),
    .line_request_ready  (line_request_ready),
    .line_data_data      (line_data_data),
    .line_data_valid     (line_data_valid),
    .line_write_column   (line_write_column),
    .line_write_word     (line_write_word),
    .line_write_data     (line_write_data),
    .line_write_valid    (line_write_valid),
    .line_write_ready    (line_write_ready)
  );

  // ==========================================================================
  // Collector
  // ==========================================================================

  logic [3:0][159:0] engine_out_data;
  logic [3:0]        engine_out_start;
  logic [3:0][3:0]   engine_out_frame;
  logic [3:0]        engine_out_valid;
  logic [3:0]        engine_out_ready;

  // A unit ends after the beat count its header flags give, so the
  // engines' pixel_out_last is not needed here.
  collector u_collector (
    .clk              (core_clk),
    .reset            (core_reset),
    .header_push      (header_push),
    .header_first_row (header_first_row),
    .header_last_row  (header_last_row),
    .space            (collector_space),
    .engine_out_data  (engine_out_data),
    .engine_out_start (engine_out_start),
    .engine_out_frame (engine_out_frame),
    .engine_out_valid (engine_out_valid),
    .engine_out_ready (engine_out_ready),
    .pixel_out_data   (pixel_out_data),
    .pixel_out_start  (pixel_out_start),
    .pixel_out_frame  (pixel_out_frame),
    .pixel_out_valid  (pixel_out_valid),
    .pixel_out_ready  (pixel_out_ready)
  );

  // ==========================================================================
  // Strip ring
  // ==========================================================================

  logic [3:0][79:0] west_in_data;
  logic [3:0]       west_in_valid;
  logic [3:0]       west_in_ready;
  logic [3:0][79:0] west_out_data;
  logic [3:0]       west_out_valid;
  logic [3:0]       west_out_ready;
  logic [3:0][79:0] east_out_data;
  logic [3:0]       east_out_valid;
  logic [3:0]       east_out_ready;
  logic [3:0][79:0] east_in_data;
  logic [3:0]       east_in_valid;
  logic [3:0]       east_in_ready;

  // Neighbours, port to port
  for (genvar k = 0; k < 3; k++) begin : g_neighbour
    assign west_in_data[k + 1]   = east_out_data[k];
    assign west_in_valid[k + 1]  = east_out_valid[k];
    assign east_out_ready[k]     = west_in_ready[k + 1];
    assign east_in_data[k]       = west_out_data[k + 1];
    assign east_in_valid[k]      = west_out_valid[k + 1];
    assign west_out_ready[k + 1] = east_in_ready[k];
  end

  // Closing link, u_engine3 east to u_engine0 west and back
  ring_link u_closing_strip (
    .clk       (core_clk),
    .reset     (core_reset),
    .in_data   (east_out_data[3]),
    .in_valid  (east_out_valid[3]),
    .in_ready  (east_out_ready[3]),
    .out_data  (west_in_data[0]),
    .out_valid (west_in_valid[0]),
    .out_ready (west_in_ready[0])
  );

  ring_link u_closing_return (
    .clk       (core_clk),
    .reset     (core_reset),
    .in_data   (west_out_data[0]),
    .in_valid  (west_out_valid[0]),
    .in_ready  (west_out_ready[0]),
    .out_data  (east_in_data[3]),
    .out_valid (east_in_valid[3]),
    .out_ready (east_in_ready[3])
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  lf_engine u_engine0 (
    .core_clk             (core_clk),
    .core_rst_n           (engine_reset_n[0]),
    .scan_enable          (scan_enable),
    .test_mode            (test_mode),
    .scan_in              (scan_in[0*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out             (scan_out[0*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .pixel_in_data        (engine_pixel_data[0]),
    .pixel_in_valid       (engine_pixel_valid[0]),
    .pixel_in_ready       (engine_pixel_ready[0]),
    .edge_in_data         (engine_edge_data[0]),
    .edge_in_valid        (engine_edge_valid[0]),
    .edge_in_ready        (engine_edge_ready[0]),
    .pixel_out_data       (engine_out_data[0]),
    .pixel_out_start      (engine_out_start[0]),
    .pixel_out_last       (),
    .pixel_out_frame      (engine_out_frame[0]),
    .pixel_out_valid      (engine_out_valid[0]),
    .pixel_out_ready      (engine_out_ready[0]),
    .line_request_column  (line_request_column[0]),
    .line_request_word    (line_request_word[0]),
    .line_request_valid   (line_request_valid[0]),
    .line_request_ready   (line_request_ready[0]),
    .line_data_data       (line_data_data[0]),
    .line_data_valid      (line_data_valid[0]),
    .line_write_column    (line_write_column[0]),
    .line_write_word      (line_write_word[0]),
    .line_write_data      (line_write_data[0]),
    .line_write_valid     (line_write_valid[0]),
    .line_write_ready     (line_write_ready[0]),
    .strip_west_in_data   (west_in_data[0]),
    .strip_west_in_valid  (west_in_valid[0]),
    .strip_west_in_ready  (west_in_ready[0]),
    .strip_west_out_data  (west_out_data[0]),
    .strip_west_out_valid (west_out_valid[0]),
    .strip_west_out_ready (west_out_ready[0]),
    .strip_east_out_data  (east_out_data[0]),
    .strip_east_out_valid (east_out_valid[0]),
    .strip_east_out_ready (east_out_ready[0]),
    .strip_east_in_data   (east_in_data[0]),
    .strip_east_in_valid  (east_in_valid[0]),
    .strip_east_in_ready  (east_in_ready[0])
  );

  lf_engine u_engine1 (
    .core_clk             (core_clk),
    .core_rst_n           (engine_reset_n[1]),
    .scan_enable          (scan_enable),
    .test_mode            (test_mode),
    .scan_in              (scan_in[1*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out             (scan_out[1*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .pixel_in_data        (engine_pixel_data[1]),
    .pixel_in_valid       (engine_pixel_valid[1]),
    .pixel_in_ready       (engine_pixel_ready[1]),
    .edge_in_data         (engine_edge_data[1]),
    .edge_in_valid        (engine_edge_valid[1]),
    .edge_in_ready        (engine_edge_ready[1]),
    .pixel_out_data       (engine_out_data[1]),
    .pixel_out_start      (engine_out_start[1]),
    .pixel_out_last       (),
    .pixel_out_frame      (engine_out_frame[1]),
    .pixel_out_valid      (engine_out_valid[1]),
    .pixel_out_ready      (engine_out_ready[1]),
    .line_request_column  (line_request_column[1]),
    .line_request_word    (line_request_word[1]),
    .line_request_valid   (line_request_valid[1]),
    .line_request_ready   (line_request_ready[1]),
    .line_data_data       (line_data_data[1]),
    .line_data_valid      (line_data_valid[1]),
    .line_write_column    (line_write_column[1]),
    .line_write_word      (line_write_word[1]),
    .line_write_data      (line_write_data[1]),
    .line_write_valid     (line_write_valid[1]),
    .line_write_ready     (line_write_ready[1]),
    .strip_west_in_data   (west_in_data[1]),
    .strip_west_in_valid  (west_in_valid[1]),
    .strip_west_in_ready  (west_in_ready[1]),
    .strip_west_out_data  (west_out_data[1]),
    .strip_west_out_valid (west_out_valid[1]),
    .strip_west_out_ready (west_out_ready[1]),
    .strip_east_out_data  (east_out_data[1]),
    .strip_east_out_valid (east_out_valid[1]),
    .strip_east_out_ready (east_out_ready[1]),
    .strip_east_in_data   (east_in_data[1]),
    .strip_east_in_valid  (east_in_valid[1]),
    .strip_east_in_ready  (east_in_ready[1])
  );

  lf_engine u_engine2 (
    .core_clk             (core_clk),
    .core_rst_n           (engine_reset_n[2]),
    .scan_enable          (scan_enable),
    .test_mode            (test_mode),
    .scan_in              (scan_in[2*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out             (scan_out[2*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .pixel_in_data        (engine_pixel_data[2]),
    .pixel_in_valid       (engine_pixel_valid[2]),
    .pixel_in_ready       (engine_pixel_ready[2]),
    .edge_in_data         (engine_edge_data[2]),
    .edge_in_valid        (engine_edge_valid[2]),
    .edge_in_ready        (engine_edge_ready[2]),
    .pixel_out_data       (engine_out_data[2]),
    .pixel_out_start      (engine_out_start[2]),
    .pixel_out_last       (),
    .pixel_out_frame      (engine_out_frame[2]),
    .pixel_out_valid      (engine_out_valid[2]),
    .pixel_out_ready      (engine_out_ready[2]),
    .line_request_column  (line_request_column[2]),
    .line_request_word    (line_request_word[2]),
    .line_request_valid   (line_request_valid[2]),
    .line_request_ready   (line_request_ready[2]),
    .line_data_data       (line_data_data[2]),
    .line_data_valid      (line_data_valid[2]),
    .line_write_column    (line_write_column[2]),
    .line_write_word      (line_write_word[2]),
    .line_write_data      (line_write_data[2]),
    .line_write_valid     (line_write_valid[2]),
    .line_write_ready     (line_write_ready[2]),
    .strip_west_in_data   (west_in_data[2]),
    .strip_west_in_valid  (west_in_valid[2]),
    .strip_west_in_ready  (west_in_ready[2]),
    .strip_west_out_data  (west_out_data[2]),
    .strip_west_out_valid (west_out_valid[2]),
    .strip_west_out_ready (west_out_ready[2]),
    .strip_east_out_data  (east_out_data[2]),
    .strip_east_out_valid (east_out_valid[2]),
    .strip_east_out_ready (east_out_ready[2]),
    .strip_east_in_data   (east_in_data[2]),
    .strip_east_in_valid  (east_in_valid[2]),
    .strip_east_in_ready  (east_in_ready[2])
  );

  lf_engine u_engine3 (
    .core_clk             (core_clk),
    .core_rst_n           (engine_reset_n[3]),
    .scan_enable          (scan_enable),
    .test_mode            (test_mode),
    .scan_in              (scan_in[3*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out             (scan_out[3*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .pixel_in_data        (engine_pixel_data[3]),
    .pixel_in_valid       (engine_pixel_valid[3]),
    .pixel_in_ready       (engine_pixel_ready[3]),
    .edge_in_data         (engine_edge_data[3]),
    .edge_in_valid        (engine_edge_valid[3]),
    .edge_in_ready        (engine_edge_ready[3]),
    .pixel_out_data       (engine_out_data[3]),
    .pixel_out_start      (engine_out_start[3]),
    .pixel_out_last       (),
    .pixel_out_frame      (engine_out_frame[3]),
    .pixel_out_valid      (engine_out_valid[3]),
    .pixel_out_ready      (engine_out_ready[3]),
    .line_request_column  (line_request_column[3]),
    .line_request_word    (line_request_word[3]),
    .line_request_valid   (line_request_valid[3]),
    .line_request_ready   (line_request_ready[3]),
    .line_data_data       (line_data_data[3]),
    .line_data_valid      (line_data_valid[3]),
    .line_write_column    (line_write_column[3]),
    .line_write_word      (line_write_word[3]),
    .line_write_data      (line_write_data[3]),
    .line_write_valid     (line_write_valid[3]),
    .line_write_ready     (line_write_ready[3]),
    .strip_west_in_data   (west_in_data[3]),
    .strip_west_in_valid  (west_in_valid[3]),
    .strip_west_in_ready  (west_in_ready[3]),
    .strip_west_out_data  (west_out_data[3]),
    .strip_west_out_valid (west_out_valid[3]),
    .strip_west_out_ready (west_out_ready[3]),
    .strip_east_out_data  (east_out_data[3]),
    .strip_east_out_valid (east_out_valid[3]),
    .strip_east_out_ready (east_out_ready[3]),
    .strip_east_in_data   (east_in_data[3]),
    .strip_east_in_valid  (east_in_valid[3]),
    .strip_east_in_ready  (east_in_ready[3])
  );

  // Top chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:ENGINES*ENGINE_SCAN_CHAINS] = '0;

endmodule
