// ============================================================================
// broom_lf_pkg.sv
// Shared widths, encodings and constants of Broom-LF
// ============================================================================

package broom_lf_pkg;

  // Pixel and beat sizes
  localparam int PIXEL_BITS          = 10;
  localparam int BEAT_PIXELS         = 16;
  localparam int BEAT_BITS           = PIXEL_BITS * BEAT_PIXELS;
  localparam int SUPERBLOCK_BEATS    = 384;
  localparam int MODE_INFO_BITS      = 64;

  // Frame limits, in units of 8 luma pixels and of superblocks
  localparam int SIZE8_BITS          = 10;
  localparam int SUPERBLOCK_COLUMNS  = 120;
  localparam int SB_INDEX_BITS       = 7;
  localparam int FRAME_NUMBER_BITS   = 4;

  // Partitions and scan chains
  localparam int ENGINES             = 4;
  localparam int ENGINE_SCAN_CHAINS  = 36;
  localparam int TOP_CORE_CHAINS     = 24;
  localparam int TOP_ENTROPY_CHAINS  = 4;
  localparam int SCAN_CHAINS         = ENGINES * ENGINE_SCAN_CHAINS + TOP_CORE_CHAINS + TOP_ENTROPY_CHAINS;

  // Mode-info beat kinds, bits [63:62]
  localparam logic [1:0] KIND_IGNORED    = 2'b00;
  localparam logic [1:0] KIND_RECORDS    = 2'b01;
  localparam logic [1:0] KIND_PACKET     = 2'b10;
  localparam logic [1:0] KIND_HEADER     = 2'b11;
  localparam int PACKET_BEATS            = 11;
  localparam int RECORD_BEATS            = 128;

  // Edge parameters
  localparam int EDGE_BEATS              = 96;
  localparam logic [1:0] LENGTH_OFF      = 2'd0;
  localparam logic [1:0] LENGTH_4        = 2'd1;
  localparam logic [1:0] LENGTH_6_OR_8   = 2'd2;
  localparam logic [1:0] LENGTH_14       = 2'd3;

  // Line buffer
  localparam int LINE_PIXELS_PER_WORD    = 24;
  localparam int LINE_DATA_BITS          = LINE_PIXELS_PER_WORD * PIXEL_BITS;
  localparam int LINE_WORDS_PER_COLUMN   = 27;
  localparam int LINE_WORD_BITS          = 5;

  // Strip ring
  localparam int STRIP_BITS              = 80;
  localparam int STRIP_BEATS             = 96;

  // Filter datapath
  localparam int FILTER_LATENCY          = 3;

endpackage
