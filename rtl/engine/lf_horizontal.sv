// ============================================================================
// lf_horizontal.sv
// Horizontal pass over the transpose buffer
// ============================================================================

module lf_horizontal
  import broom_lf_pkg::*;
  import lf_engine_pkg::*;
#(
  parameter int TRANSPOSE_COLUMNS = 8,
  parameter int COLUMN_BITS       = 3,
  parameter int STRIP_INDEX_BITS        = 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_mode,
  input  logic                         start,
  input  logic [2:0]                   sharpness,

  // vertical pass progress
  input  logic [STRIP_INDEX_BITS-1:0]        v_strip,
  input  logic [6:0]                   v_written_row,

  // transpose buffer
  output logic                         column_read,
  output logic [COLUMN_BITS-1:0]       column_index,
  input  logic [TRANSPOSE_ROWS*10-1:0] column_data,

  // edge word reads
  output logic                         edge_request,
  output logic [1:0]                   edge_bank,
  output logic [7:0]                   edge_address_out,
  input  logic                         edge_grant,
  input  logic                         edge_valid,
  input  logic [127:0]                 edge_data,

  // spare filter slots, used by the shared edge
  input  logic                         filter_reset,
  input  logic                         spare_valid,
  input  logic [1:0]                   spare_length,
  input  logic                         spare_chroma,
  input  logic [5:0]                   spare_level,
  input  logic [2:0]                   spare_sharpness,
  input  logic [139:0]                 spare_pixels,
  input  logic [26:0]                  spare_tag,
  output logic                         spare_grant,
  output logic                         spare_out_valid,
  output logic [139:0]                 spare_out_pixels,
  output logic [26:0]                  spare_out_tag,

  // row writes
  output logic                         write_request,
  output logic [1:0]                   write_bank,
  output logic [7:0]                   write_address,
  output logic [127:0]                 write_data,
  input  logic                         write_grant,

  // progress
  output logic [STRIP_INDEX_BITS-1:0]        h_strip,
  output logic [6:0]                   h_free_row,
  output logic                         done
);

  localparam int COLUMNS     = TRANSPOSE_COLUMNS;
  localparam int WORDS       = COLUMNS / 8;
  localparam int BYTES       = COLUMNS / 4;
  localparam int LUMA_STRIPS = 64 / COLUMNS;
  localparam int STRIPS      = LUMA_STRIPS + 32 / COLUMNS;

  function automatic logic signed [7:0] base_of(input logic [1:0] plane, input logic [3:0] edge_row);
    logic signed [7:0] base;
    base = 8'({edge_row, 2'b00});
    if (plane == PLANE_CB) begin
      base = base - 8'sd4;
    end else if (plane == PLANE_CR) begin
      base = base + 8'sd32;
    end
    return base;
  endfunction

  function automatic logic [2:0] strip_c0(input logic [STRIP_INDEX_BITS-1:0] strip);
    if (strip < STRIP_INDEX_BITS'(LUMA_STRIPS)) begin
      return 3'(strip * WORDS);
    end
    return 3'((strip - STRIP_INDEX_BITS'(LUMA_STRIPS)) * WORDS);
  endfunction

  // ==========================================================================
  // Edge parameters, two edge rows ahead
  // ==========================================================================

  logic [STRIP_INDEX_BITS-1:0] fetch_strip;
  logic [1:0]            fetch_plane;
  logic [3:0]            fetch_row;
  logic                  fetch_done;
  logic [1:0]            fetch_in_flight;
  logic [1:0]            bytes_count;
  logic [5:0]            fetch_word;
  logic                  fetch;
  logic                  running;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end
  end

  assign fetch_word = (fetch_plane == PLANE_LUMA) ? 6'd16 + {2'd0, fetch_row}
                    : (fetch_plane == PLANE_CB)   ? 6'd36 + {3'd0, fetch_row[3:1]}
                                                  : 6'd44 + {3'd0, fetch_row[3:1]};
  assign fetch     = running && !fetch_done && ((fetch_in_flight + bytes_count) < 2'd2);

  assign edge_request     = fetch;
  assign edge_bank        = fetch_word[1:0];
  assign edge_address_out = edge_address(fetch_word);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      fetch_strip <= '0;
      fetch_plane <= PLANE_LUMA;
      fetch_row   <= '0;
      fetch_done  <= 1'b0;
    end else if (edge_grant) begin
      if (fetch_row != ((fetch_plane == PLANE_LUMA) ? 4'd15 : 4'd7)) begin
        fetch_row <= fetch_row + 1'b1;
      end else begin
        fetch_row <= '0;
        if (fetch_plane == PLANE_CB) begin
          fetch_plane <= PLANE_CR;
        end else if (fetch_strip == STRIP_INDEX_BITS'(STRIPS - 1)) begin
          fetch_done <= 1'b1;
        end else begin
          fetch_strip <= fetch_strip + 1'b1;
          fetch_plane <= (fetch_strip + 1'b1 < STRIP_INDEX_BITS'(LUMA_STRIPS)) ? PLANE_LUMA : PLANE_CB;
        end
      end
    end
  end

  // Byte selection travels with the read
  // The edge word is registered once before its bytes are picked
  logic [3:0][4:0] fetch_first_byte;
  logic            word_valid;
  logic [127:0]    word_data;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= edge_data;
  end

  always_ff @(posedge clk) begin
    fetch_first_byte[0] <= ((fetch_plane == PLANE_LUMA) ? 5'd0 : {1'b0, fetch_row[0], 3'd0})
                         + {1'b0, strip_c0(fetch_strip), 1'b0};
    fetch_first_byte[1] <= fetch_first_byte[0];
    fetch_first_byte[2] <= fetch_first_byte[1];
    fetch_first_byte[3] <= fetch_first_byte[2];
  end

  logic [BYTES*8-1:0] bytes_in;
  logic [BYTES*8-1:0] bytes_head;
  logic               bytes_not_empty;
  logic               bytes_pop;

  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      bytes_in[8*b +: 8] = word_data[8*(int'(fetch_first_byte[3]) + b) +: 8];
    end
  end

  lf_fifo #(
    .WIDTH        (BYTES * 8),
    .ADDRESS_BITS (1)
  ) u_bytes (
    .clk        (clk),
    .reset      (reset || start),
    .test_mode  (test_mode),
    .push       (word_valid),
    .push_data  (bytes_in),
    .pop        (bytes_pop),
    .pop_second (1'b0),
    .head       (bytes_head),
    .second     (),
    .not_empty  (bytes_not_empty),
    .count      (bytes_count)
  );

  always_ff @(posedge clk) begin
    if (reset || start) begin
      fetch_in_flight <= '0;
    end else begin
      fetch_in_flight <= fetch_in_flight + {1'b0, edge_grant} - {1'b0, word_valid};
    end
  end

  // ==========================================================================
  // Operation issue
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_ISSUE,
    STATE_SETTLE,
    STATE_FLUSH,
    STATE_NEXT,
    STATE_DONE
  } state_t;

  state_t                 state;
  logic [1:0]             plane;
  logic [3:0]             edge_row;
  logic [COLUMN_BITS-1:0] column;
  logic [1:0]             flush_step;
  logic [3:0]             in_flight;
  logic                   shift_pending;
  logic                   exits_busy;

  logic signed [7:0]      base;
  logic [3:0]             last_edge_row;
  logic [7:0]             needed;
  logic                   rows_ready;
  logic                   shift;
  logic                   issue;
  logic                   row_end;
  logic                   plane_end;

  always_comb begin
    base          = base_of(plane, edge_row);
    last_edge_row = (plane == PLANE_LUMA) ? 4'd15 : 4'd7;
    needed        = 8'(base + 8'sd14);
    if (needed > 8'd71) begin
      needed = 8'd71;
    end
    rows_ready = (v_strip > h_strip) || ((v_strip == h_strip) && (needed <= {1'b0, v_written_row}));
    shift      = (column == '0) && (edge_row != 4'd0);
    row_end    = column == COLUMN_BITS'(COLUMNS - 1);
    plane_end  = row_end && (edge_row == last_edge_row);
  end

  assign issue = (state == STATE_ISSUE) && rows_ready && bytes_not_empty
              && (!shift || (!shift_pending && !exits_busy));

  assign column_read  = issue;
  assign column_index = column;
  assign bytes_pop    = issue && row_end;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      state      <= STATE_ISSUE;
      h_strip    <= '0;
      h_free_row <= '0;
      plane      <= PLANE_LUMA;
      edge_row   <= '0;
      column     <= '0;
      flush_step <= '0;
    end else begin
      case (state)
        STATE_ISSUE: begin
          if (issue) begin
            column <= column + 1'b1;
            if (row_end) begin
              column   <= '0;
              edge_row <= edge_row + 1'b1;
              if (base + 8'sd4 > 8'sd0) begin
                h_free_row <= 7'(base + 8'sd4);
              end
              if (plane_end) begin
                state    <= STATE_SETTLE;
                edge_row <= edge_row;
                h_free_row <= (plane == PLANE_CB) ? 7'd36 : 7'd71;
              end
            end
          end
        end
        STATE_SETTLE: begin
          if (in_flight == '0) begin
            state      <= STATE_FLUSH;
            flush_step <= '0;
          end
        end
        STATE_FLUSH: begin
          if (!exits_busy) begin
            flush_step <= flush_step + 1'b1;
            if (flush_step == 2'd2) begin
              state <= STATE_NEXT;
            end
          end
        end
        STATE_NEXT: begin
          state    <= STATE_ISSUE;
          edge_row <= '0;
          if (plane == PLANE_CB) begin
            plane <= PLANE_CR;
          end else if (h_strip == STRIP_INDEX_BITS'(STRIPS - 1)) begin
            state <= STATE_DONE;
          end else begin
            h_strip    <= h_strip + 1'b1;
            h_free_row <= '0;
            plane      <= (h_strip + 1'b1 < STRIP_INDEX_BITS'(LUMA_STRIPS)) ? PLANE_LUMA : PLANE_CB;
          end
        end
        default: state <= STATE_DONE;
      endcase
    end
  end

  // Stage 1: column read, with the operation alongside
  logic                   op_valid;
  logic [1:0]             op_plane;
  logic [COLUMN_BITS-1:0] op_column;
  logic signed [7:0]      op_base;
  logic [7:0]             op_byte;
  logic                   op_first;
  logic                   op_shift;
  logic                   op_outside;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_plane  <= plane;
      op_column <= column;
      op_base   <= base;
      op_byte   <= bytes_head[8*(int'(column) / 4) +: 8];
      op_first  <= edge_row == 4'd0;
      op_shift  <= shift;
      // The rows that the first shift of a chroma plane lets go lie outside the plane
      op_outside <= (edge_row == 4'd1) && (plane != PLANE_LUMA);
    end
  end

  // Stage 2: window of 14 rows from the column
  logic [139:0] window;

  always_comb begin
    int position;
    window = '0;
    for (int k = 0; k < 14; k++) begin
      position = int'(op_base) + k;
      if ((position >= 0) && (position < TRANSPOSE_ROWS)) begin
        window[10*k +: 10] = column_data[10*position +: 10];
      end
    end
  end

  localparam int TAG_BITS    = 2 + COLUMN_BITS + 8 + 1 + 1 + 1 + 2;
  localparam int FILTER_TAG  = 28;

  logic                   result_valid;
  logic [139:0]           result;
  logic [TAG_BITS-1:0]    result_tag;
  logic [1:0]             result_plane;
  logic [COLUMN_BITS-1:0] result_column;
  logic signed [7:0]      result_base;
  logic                   result_first;
  logic                   result_shift;
  logic                   result_outside;
  logic [1:0]             result_length;

  // The shared edge takes the cycles in which the pass issues nothing. The filter keeps
  // the engine reset, so that its operations survive the end of a superblock.
  logic                   filter_out_valid;
  logic [FILTER_TAG-1:0]  filter_tag_in;
  logic [FILTER_TAG-1:0]  filter_tag_out;

  assign spare_grant   = !op_valid;
  assign filter_tag_in = op_valid ? {1'b0, (FILTER_TAG - 1 - TAG_BITS)'(0),
                                     op_plane, op_column, op_base, op_first, op_shift, op_outside,
                                     op_byte[7:6]}
                                  : {1'b1, spare_tag};

  lf_filter #(
    .TAG_WIDTH (FILTER_TAG)
  ) u_filter (
    .clk          (clk),
    .reset        (filter_reset),
    .in_valid     (op_valid || spare_valid),
    .in_length    (op_valid ? op_byte[7:6] : spare_length),
    .in_chroma    (op_valid ? (op_plane != PLANE_LUMA) : spare_chroma),
    .in_level     (op_valid ? op_byte[5:0] : spare_level),
    .in_sharpness (op_valid ? sharpness : spare_sharpness),
    .in_pixels    (op_valid ? window : spare_pixels),
    .in_tag       (filter_tag_in),
    .out_valid    (filter_out_valid),
    .out_pixels   (result),
    .out_tag      (filter_tag_out)
  );

  assign result_valid     = filter_out_valid && !filter_tag_out[FILTER_TAG-1];
  assign result_tag       = filter_tag_out[TAG_BITS-1:0];
  assign spare_out_valid  = filter_out_valid && filter_tag_out[FILTER_TAG-1];
  assign spare_out_pixels = result;
  assign spare_out_tag    = filter_tag_out[26:0];

  assign {result_plane, result_column, result_base, result_first, result_shift, result_outside,
          result_length} = result_tag;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      in_flight     <= '0;
      shift_pending <= 1'b0;
    end else begin
      in_flight <= in_flight + {3'd0, issue} - {3'd0, result_valid};
      if (issue && shift) begin
        shift_pending <= 1'b1;
      end else if (result_valid && result_shift) begin
        shift_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Assembly window: 14 rows under the current edge row
  // ==========================================================================

  // Window row k holds buffer row base+k of the edge row being written. A result writes
  // rows 10..13, which are new to the window, and below them only the rows its length can
  // change. The first result of the next edge row moves the window up by four; rows 0..3,
  // which no later edge reaches, go to the exit registers, so an operation that moves the
  // window is only issued once the previous exits are written.

  logic [13:0][COLUMNS-1:0][9:0] rows;
  logic                          flush_shift;
  logic                          do_shift;

  assign flush_shift = (state == STATE_FLUSH) && !exits_busy;
  assign do_shift    = (result_valid && result_shift) || flush_shift;

  // Rows an operation may change; the rest of its output is the unfiltered input
  function automatic logic owned(input int k, input logic [1:0] length, input logic chroma);
    case (length)
      2'd1:    return (k >= 5) && (k <= 8);
      2'd2:    return chroma ? ((k >= 5) && (k <= 8)) : ((k >= 4) && (k <= 9));
      2'd3:    return (k >= 1) && (k <= 12);
      default: return 1'b0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (do_shift) begin
      for (int k = 0; k < 10; k++) begin
        rows[k] <= rows[k + 4];
      end
    end
    if (result_valid) begin
      for (int k = 0; k < 14; k++) begin
        if (result_first || (k >= 10) || owned(k, result_length, result_plane != PLANE_LUMA)) begin
          rows[k][result_column] <= result[10*k +: 10];
        end
      end
    end
  end

  // ==========================================================================
  // Finished rows to the banks
  // ==========================================================================

  logic [3:0][COLUMNS-1:0][9:0] exit_rows;
  logic [3:0]                   exit_valid;
  logic signed [7:0]            exit_base;
  logic [1:0]                   exit_plane;
  logic [2:0]                   exit_c0;
  logic [1:0]                   exit_index;
  logic [1:0]                   exit_word;
  logic signed [7:0]            shift_base;
  logic [1:0]                   shift_plane;

  assign shift_base  = flush_shift ? base + 8'(flush_step * 4) : result_base - 8'sd4;
  assign shift_plane = flush_shift ? plane : result_plane;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      exit_valid <= '0;
      exit_index <= '0;
      exit_word  <= '0;
    end else if (do_shift) begin
      for (int q = 0; q < 4; q++) begin
        // Every plane's last flush ends one row past the plane
        exit_valid[q] <= flush_shift ? !((flush_step == 2'd2) && (q == 3)) : !result_outside;
      end
      exit_index <= '0;
      exit_word  <= '0;
    end else if (exits_busy) begin
      if (!exit_valid[exit_index] || write_grant) begin
        if (exit_valid[exit_index] && (exit_word != 2'(WORDS - 1))) begin
          exit_word <= exit_word + 1'b1;
        end else begin
          exit_valid[exit_index] <= 1'b0;
          exit_word              <= '0;
          exit_index             <= exit_index + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_shift) begin
      exit_rows  <= rows[3:0];
      exit_base  <= shift_base;
      exit_plane <= shift_plane;
      exit_c0    <= strip_c0(h_strip);
    end
  end

  assign exits_busy = exit_valid != '0;

  logic signed [7:0] exit_buffer_row;
  logic signed [7:0] exit_row;

  always_comb begin
    exit_buffer_row = exit_base + 8'(exit_index);
    exit_row        = (exit_plane == PLANE_LUMA) ? exit_buffer_row - 8'sd7
                    : (exit_plane == PLANE_CB)   ? exit_buffer_row - 8'sd3 : exit_buffer_row - 8'sd39;
  end

  assign write_request = exit_valid[exit_index];
  assign write_bank    = exit_row[1:0];
  assign write_address = pixel_address(exit_plane, exit_row, exit_c0 + 3'(exit_word));
  assign write_data    = {48'd0, exit_rows[exit_index][8*exit_word +: 8]};

  assign done = (state == STATE_DONE) && !exits_busy;

endmodule
