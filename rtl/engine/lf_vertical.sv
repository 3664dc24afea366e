// ============================================================================
// lf_vertical.sv
// Vertical pass: right-strip pre-pass and the strips
// ============================================================================

module lf_vertical
  import broom_lf_pkg::*;
  import lf_engine_pkg::*;
#(
  parameter int TRANSPOSE_COLUMNS = 8,
  parameter int STRIP_INDEX_BITS        = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_mode,
  input  logic                           start,
  input  logic                           first_row,
  input  logic                           first_column,
  input  logic                           last_column,
  input  logic [2:0]                     sharpness,
  input  logic                           shared_done,
  input  logic                           return_done,

  // horizontal pass progress
  input  logic [STRIP_INDEX_BITS-1:0]          h_strip,
  input  logic [6:0]                     h_free_row,

  // bank reads
  output logic                           read_request,
  output logic [1:0]                     read_bank,
  output logic [7:0]                     read_address,
  input  logic                           read_grant,
  input  logic                           read_valid,
  input  logic [127:0]                   read_data,

  // bank writes
  output logic                           write_request,
  output logic                           write_request_urgent,
  output logic [1:0]                     write_bank,
  output logic [7:0]                     write_address,
  output logic [127:0]                   write_data,
  input  logic                           write_grant,

  // transpose buffer
  output logic                           transpose_write,
  output logic [6:0]                     transpose_row,
  output logic [TRANSPOSE_COLUMNS*10-1:0] transpose_data,

  // progress
  output logic [STRIP_INDEX_BITS-1:0]          v_strip,
  output logic [6:0]                     v_written_row,
  output logic                           prepass_done,
  output logic                           done
);

  localparam int WORDS        = TRANSPOSE_COLUMNS / 8;
  localparam int CONCAT       = WORDS + 1;
  localparam int OPS          = (2 * WORDS > 3) ? 2 * WORDS : 3;
  localparam int LUMA_STRIPS  = 8 / WORDS;
  localparam int STRIPS       = LUMA_STRIPS + 4 / WORDS;
  localparam int PIXELS       = CONCAT * 8;

  typedef enum logic [1:0] {
    KIND_PRE,
    KIND_COPY,
    KIND_NORMAL
  } kind_t;

  typedef struct packed {
    kind_t             kind;
    logic [1:0]        plane;
    logic signed [7:0] row;
    logic [2:0]        c0;
    logic [2:0]        first_op;
    logic [2:0]        last_op;
    logic              transpose;
    logic [6:0]        transpose_row;
    logic [1:0]        writeback_first;
    logic [1:0]        writeback_count;
    logic              strip_end;
    logic [3:0]        byte_base;
  } row_t;

  // ==========================================================================
  // Row sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_ISSUE,
    STATE_DRAIN,
    STATE_WAIT,
    STATE_FINISHED
  } state_t;

  state_t                state;
  logic                  prepass;
  logic [STRIP_INDEX_BITS-1:0] strip;
  logic [1:0]            plane;
  logic signed [7:0]     row;
  logic [2:0]            slot;

  logic                  luma_strip;
  logic [2:0]            strip_c0;
  logic                  has_right;
  logic                  edge_read;
  logic [5:0]            edge_word;
  logic [2:0]            reads;
  logic [2:0]            words;
  logic [2:0]            word_index;
  logic signed [7:0]     plane_last;
  logic [1:0]            last_plane;
  row_t                  current;

  always_comb begin
    luma_strip  = prepass || (strip < STRIP_INDEX_BITS'(LUMA_STRIPS));
    strip_c0    = luma_strip ? 3'(strip * WORDS) : 3'((strip - STRIP_INDEX_BITS'(LUMA_STRIPS)) * WORDS);
    plane_last  = (plane == PLANE_LUMA) ? 8'sd63 : 8'sd31;
    last_plane  = (!prepass && luma_strip) ? PLANE_LUMA : PLANE_CR;

    current                 = '0;
    current.plane           = plane;
    current.row             = row;
    current.strip_end       = (plane == last_plane) && (row == plane_last);
    current.byte_base       = (plane != PLANE_LUMA) ? {row[2], 3'd0} : 4'd0;
    current.transpose_row   = (plane == PLANE_LUMA) ? 7'(row + 8'sd7)
                            : (plane == PLANE_CB)   ? 7'(row + 8'sd3) : 7'(row + 8'sd39);
    has_right               = 1'b0;
    words                   = 3'(WORDS);

    if (prepass) begin
      current.kind            = KIND_PRE;
      current.c0              = (plane == PLANE_LUMA) ? 3'd6 : 3'd3;
      current.first_op        = (plane == PLANE_LUMA) ? 3'd2 : 3'd1;
      current.last_op         = (plane == PLANE_LUMA) ? 3'd3 : 3'd1;
      current.writeback_count = (plane == PLANE_LUMA) ? 2'd2 : 2'd1;
      words                   = (plane == PLANE_LUMA) ? 3'd2 : 3'd1;
    end else if (row[7]) begin
      current.kind      = KIND_COPY;
      current.c0        = strip_c0;
      current.first_op  = 3'd1;
      current.last_op   = (WORDS == 1) ? 3'd1 : 3'd3;
      current.transpose = 1'b1;
    end else begin
      has_right         = (32'(strip_c0) + WORDS) <= ((plane == PLANE_LUMA) ? 7 : 3);
      current.kind      = KIND_NORMAL;
      current.c0        = strip_c0;
      current.first_op  = 3'd1;
      current.last_op   = has_right ? 3'(2 * WORDS) : 3'(2 * WORDS - 1);
      current.transpose = 1'b1;
      words             = has_right ? 3'(WORDS + 1) : 3'(WORDS);
      // Word 7 comes back from the east neighbour, so a copy of it is never written back.
      if (has_right && !((plane == PLANE_LUMA) && !last_column && (32'(strip_c0) + WORDS == 7))) begin
        current.writeback_first = 2'(WORDS);
        current.writeback_count = 2'd1;
      end
    end

    edge_read  = (current.kind != KIND_COPY) && (row[1:0] == 2'd0);
    edge_word  = (plane == PLANE_LUMA) ? {2'd0, row[5:2]}
               : (plane == PLANE_CB)   ? 6'd32 + {4'd0, row[4:3]} : 6'd40 + {4'd0, row[4:3]};
    reads      = words + {2'd0, edge_read};
    word_index = current.c0 + (slot - {2'd0, edge_read});
  end

  // Request lookahead
  // What the read requests need of a row (read count, edge read, transpose row) is kept
  // in registers, loaded for the next row while the current one is issued, so that the
  // requests come from flops.
  typedef struct packed {
    logic [2:0] last_read;
    logic       edge_read;
    logic [1:0] edge_bank;
    logic       transpose;
    logic [6:0] transpose_row;
  } look_t;

  function automatic look_t describe(input logic prepass_in, input logic [STRIP_INDEX_BITS-1:0] strip_in,
                                     input logic [1:0] plane_in, input logic signed [7:0] row_in);
    look_t      look;
    logic       luma_in;
    logic [2:0] c0_in;
    logic [2:0] words_in;
    logic       copy_in;
    logic [5:0] word_in;
    luma_in  = prepass_in || (strip_in < STRIP_INDEX_BITS'(LUMA_STRIPS));
    c0_in    = luma_in ? 3'(strip_in * WORDS) : 3'((strip_in - STRIP_INDEX_BITS'(LUMA_STRIPS)) * WORDS);
    copy_in  = !prepass_in && row_in[7];
    if (prepass_in) begin
      words_in = (plane_in == PLANE_LUMA) ? 3'd2 : 3'd1;
    end else if (row_in[7]) begin
      words_in = 3'(WORDS);
    end else begin
      words_in = ((32'(c0_in) + WORDS) <= ((plane_in == PLANE_LUMA) ? 7 : 3)) ? 3'(WORDS + 1) : 3'(WORDS);
    end
    word_in            = (plane_in == PLANE_LUMA) ? {2'd0, row_in[5:2]}
                       : (plane_in == PLANE_CB)   ? 6'd32 + {4'd0, row_in[4:3]} : 6'd40 + {4'd0, row_in[4:3]};
    look.edge_read     = !copy_in && (row_in[1:0] == 2'd0);
    look.last_read     = words_in + {2'd0, look.edge_read} - 3'd1;
    look.edge_bank     = word_in[1:0];
    look.transpose     = !prepass_in;
    look.transpose_row = (plane_in == PLANE_LUMA) ? 7'(row_in + 8'sd7)
                       : (plane_in == PLANE_CB)   ? 7'(row_in + 8'sd3) : 7'(row_in + 8'sd39);
    return look;
  endfunction

  // Next row of the list and first row of the next strip
  logic [1:0]                  next_plane;
  logic signed [7:0]           next_row;
  logic                        after_prepass;
  logic [STRIP_INDEX_BITS-1:0] after_strip;
  logic [1:0]                  after_plane;
  logic signed [7:0]           after_row;

  always_comb begin
    next_plane = plane;
    next_row   = row + 8'sd1;
    if (row == plane_last) begin
      next_plane = plane + 1'b1;
      next_row   = (prepass || first_row) ? 8'sd0 : -8'sd3;
    end
    after_prepass = 1'b0;
    after_strip   = prepass ? strip : strip + 1'b1;
    after_plane   = PLANE_LUMA;
    after_row     = first_row ? 8'sd0 : -8'sd7;
    if (!prepass && (strip + 1'b1 >= STRIP_INDEX_BITS'(LUMA_STRIPS))) begin
      after_plane = PLANE_CB;
      after_row   = first_row ? 8'sd0 : -8'sd3;
    end
  end

  look_t look;

  // Strip start conditions: column 0 waits for the shared edge, the last word for the return
  logic strip_ready;

  always_comb begin
    strip_ready = 1'b1;
    if (!prepass) begin
      if ((strip_c0 == 3'd0) && !first_column && !shared_done) begin
        strip_ready = 1'b0;
      end
      if (!last_column && !return_done && ((32'(strip_c0) + WORDS) >= (luma_strip ? 7 : 3))) begin
        strip_ready = 1'b0;
      end
    end
  end

  // Issue
  // A row's operation registers are reloaded when its last word returns, so the last read
  // of a row waits (pace) until the previous row has issued all its operations. A row
  // that goes into the transpose buffer waits until the horizontal pass has read that row
  // of the previous strip. A row also waits for writeback room for itself and every row
  // still in flight, because the strip arrivals may hold the banks.
  logic [6:0] in_flight;
  logic [3:0] queue_count;
  logic       writeback_push;
  logic [2:0] pace;
  logic       queue_empty;
  logic       row_free;
  logic       writeback_room;
  logic       issue;

  logic look_last;

  // Assertions wait for a full reset
  logic assertions_armed;

  lf_assertion_arm u_assertion_arm (
    .clk   (clk),
    .reset (reset),
    .armed (assertions_armed)
  );

  // The lookahead agrees with the row being issued
  always_ff @(posedge clk) begin
    if (assertions_armed && !reset && !start && (state == STATE_ISSUE)) begin
      assert ((look.last_read == reads - 3'd1) && (look.edge_read == edge_read)
              && (look.transpose_row == current.transpose_row));
    end
  end

  always_comb begin
    row_free = 1'b1;
    if (look.transpose && (strip != '0) && (h_strip < strip)) begin
      row_free = (h_strip == strip - 1'b1) && (look.transpose_row < h_free_row);
    end
  end

  assign look_last      = slot == look.last_read;
  assign writeback_room = (7'(queue_count) + 7'(writeback_push) + in_flight) < 7'd6;
  assign issue          = (state == STATE_ISSUE)
                  && ((slot != 3'd0) || (row_free && writeback_room))
                  && (!look_last || (pace <= 3'd1));

  assign read_request = issue;
  assign read_bank    = (look.edge_read && (slot == 3'd0)) ? look.edge_bank : row[1:0];
  assign read_address = (edge_read && (slot == 3'd0)) ? edge_address(edge_word)
                                                      : pixel_address(plane, row, word_index);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      look <= describe(!last_column, '0, PLANE_LUMA, (!last_column || first_row) ? 8'sd0 : -8'sd7);
    end else if ((state == STATE_ISSUE) && read_grant && look_last) begin
      look <= describe(prepass, strip, next_plane, next_row);
    end else if ((state == STATE_DRAIN) && (in_flight == '0) && queue_empty) begin
      look <= describe(after_prepass, after_strip, after_plane, after_row);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      state   <= STATE_WAIT;
      prepass <= !last_column;
      strip   <= '0;
      plane   <= PLANE_LUMA;
      row     <= (!last_column || first_row) ? 8'sd0 : -8'sd7;
      slot    <= '0;
      pace    <= '0;
    end else begin
      if (pace != 3'd0) begin
        pace <= pace - 1'b1;
      end
      case (state)
        STATE_ISSUE: begin
          if (read_grant) begin
            slot <= slot + 1'b1;
            if (look_last) begin
              slot <= '0;
              pace <= current.last_op - current.first_op + 1'b1;
              if (row != plane_last) begin
                row <= row + 8'sd1;
              end else if (plane != last_plane) begin
                plane <= plane + 1'b1;
                row   <= (prepass || first_row) ? 8'sd0 : -8'sd3;
              end else begin
                state <= STATE_DRAIN;
              end
            end
          end
        end
        STATE_DRAIN: begin
          // The strip's writebacks land before the next strip reads them
          if ((in_flight == '0) && queue_empty) begin
            state <= STATE_WAIT;
            plane <= PLANE_LUMA;
            row   <= first_row ? 8'sd0 : -8'sd7;
            if (prepass) begin
              prepass <= 1'b0;
            end else if (strip == STRIP_INDEX_BITS'(STRIPS - 1)) begin
              state <= STATE_FINISHED;
            end else begin
              strip <= strip + 1'b1;
              if (strip + 1'b1 >= STRIP_INDEX_BITS'(LUMA_STRIPS)) begin
                plane <= PLANE_CB;
                row   <= first_row ? 8'sd0 : -8'sd3;
              end
            end
          end
        end
        STATE_WAIT: begin
          if (strip_ready) begin
            state <= STATE_ISSUE;
          end
        end
        default: state <= STATE_FINISHED;
      endcase
    end
  end

  // ==========================================================================
  // Read return and row assembly
  // ==========================================================================

  // Returned words are registered once before use, so tags run four cycles behind
  logic [3:0][2:0] tag_slot;
  logic [3:0]      tag_edge;
  logic [3:0]      tag_last;
  row_t [3:0]      tag_row;
  logic            word_valid;
  logic [127:0]    word_data;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= read_data;
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= slot - {2'd0, edge_read};
    tag_edge[0] <= edge_read && (slot == 3'd0);
    tag_last[0] <= look_last;
    tag_row[0]  <= current;
    for (int k = 1; k < 4; k++) begin
      tag_slot[k] <= tag_slot[k-1];
      tag_edge[k] <= tag_edge[k-1];
      tag_last[k] <= tag_last[k-1];
      tag_row[k]  <= tag_row[k-1];
    end
  end

  logic [CONCAT-1:0][79:0] concat;
  logic [OPS:1][7:0]       edge_bytes;
  logic [CONCAT-1:0][79:0] concat_next;
  logic [OPS:1][7:0]       edge_next;
  row_t                    returned_row;

  assign returned_row = tag_row[3];

  always_comb begin
    logic [4:0] byte_index;
    logic [4:0] plane_byte;
    concat_next = concat;
    edge_next   = edge_bytes;
    plane_byte  = '0;
    byte_index  = '0;
    if (word_valid && !tag_edge[3]) begin
      concat_next[tag_slot[3]] = word_data[79:0];
    end
    if (word_valid && tag_edge[3]) begin
      for (int i = 1; i <= OPS; i++) begin
        plane_byte = 5'({returned_row.c0, 1'b0}) + 5'(i);
        byte_index = plane_byte + 5'(returned_row.byte_base);
        edge_next[i] = word_data[8*byte_index[3:0] +: 8];
        if ((plane_byte == 5'd0) || (plane_byte > ((returned_row.plane == PLANE_LUMA) ? 5'd15 : 5'd7))) begin
          edge_next[i] = 8'd0;
        end
        // The shared edge and, ahead of the return, the pre-pass edges belong to other steps
        if ((returned_row.kind == KIND_NORMAL) && !last_column
            && (((returned_row.plane == PLANE_LUMA) && (plane_byte >= 5'd14))
                || ((returned_row.plane != PLANE_LUMA) && (plane_byte == 5'd7)))) begin
          edge_next[i] = 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    concat     <= concat_next;
    edge_bytes <= edge_next;
  end

  // ==========================================================================
  // Filter operations
  // ==========================================================================

  logic                    op_valid;
  row_t                    op_row;
  logic [2:0]              op_index;
  logic [CONCAT-1:0][79:0] op_concat;
  logic [OPS:1][7:0]       op_bytes;
  logic                    hand_off;

  assign hand_off = word_valid && tag_last[3];

  always_ff @(posedge clk) begin
    if (reset || start) begin
      op_valid <= 1'b0;
    end else if (hand_off) begin
      op_valid <= 1'b1;
    end else if (op_valid && (op_index == op_row.last_op)) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_off) begin
      op_row    <= returned_row;
      op_index  <= returned_row.first_op;
      op_concat <= concat_next;
      op_bytes  <= edge_next;
    end else if (op_valid) begin
      op_index <= op_index + 1'b1;
    end
  end

  // Window of operation i: concat pixels 4i-7 .. 4i+6
  logic [139:0]       window;
  logic [PIXELS*10-1:0] concat_flat;
  logic [7:0]         op_byte;

  assign concat_flat = op_concat;

  always_comb begin
    int position;
    window = '0;
    for (int k = 0; k < 14; k++) begin
      position = 4 * int'(op_index) - 7 + k;
      if ((position >= 0) && (position < PIXELS)) begin
        window[10*k +: 10] = concat_flat[10*position +: 10];
      end
    end
    op_byte = (op_row.kind == KIND_COPY) ? 8'd0 : op_bytes[op_index];
  end

  localparam int ROW_BITS = 38;
  localparam int TAG_BITS = ROW_BITS + 3 + 2 + 2 + 20;

  logic [TAG_BITS-1:0] filter_tag_in;
  logic [TAG_BITS-1:0] filter_tag_out;
  logic                filter_out_valid;
  logic [139:0]        filter_out;

  // Every pixel of the row but the first and the last passes through some window
  assign filter_tag_in = {op_row, op_index, op_index == op_row.first_op, op_index == op_row.last_op, op_byte[7:6],
                          concat_flat[PIXELS*10-1 -: 10], concat_flat[9:0]};

  lf_filter #(
    .TAG_WIDTH (TAG_BITS)
  ) u_filter (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (op_valid),
    .in_length    (op_byte[7:6]),
    .in_chroma    (op_row.plane != PLANE_LUMA),
    .in_level     (op_byte[5:0]),
    .in_sharpness (sharpness),
    .in_pixels    (window),
    .in_tag       (filter_tag_in),
    .out_valid    (filter_out_valid),
    .out_pixels   (filter_out),
    .out_tag      (filter_tag_out)
  );

  // ==========================================================================
  // Merge of the operations of one row
  // ==========================================================================

  row_t                    result_row;
  logic [2:0]              result_index;
  logic                    result_first;
  logic                    result_last;
  logic [1:0]              result_length;
  logic [9:0]              result_pixel_last;
  logic [9:0]              result_pixel_first;
  logic [CONCAT-1:0][79:0] merge;
  logic [CONCAT-1:0][79:0] merged;

  assign {result_row, result_index, result_first, result_last, result_length, result_pixel_last,
          result_pixel_first} = filter_tag_out;

  // An operation owns the pixels its length may change; edges never share them, so the
  // owned pixels are taken from it whether or not the filter changed them. The other
  // pixels of its window are the unfiltered input; they are taken from the first window
  // that holds them, which is the row's first operation or window rows 10..13.
  always_comb begin
    logic [PIXELS*10-1:0] flat;
    int                   k;
    int                   low;
    int                   high;
    flat = merge;
    if (result_first) begin
      flat[9:0]                 = result_pixel_first;
      flat[PIXELS*10-1 -: 10]   = result_pixel_last;
    end
    case (result_length)
      2'd1:    begin low = 5; high = 8;  end
      2'd2:    begin
        low  = (result_row.plane != PLANE_LUMA) ? 5 : 4;
        high = (result_row.plane != PLANE_LUMA) ? 8 : 9;
      end
      2'd3:    begin low = 1; high = 12; end
      default: begin low = 14; high = 0; end
    endcase
    // Runs over the destination pixels, because a write at a variable offset becomes a
    // negative part-select in the written netlist, which the simulator gets wrong.
    for (int p = 0; p < PIXELS; p++) begin
      k = p + 7 - 4 * int'(result_index);
      if ((k >= 0) && (k < 14)) begin
        if (((k >= low) && (k <= high)) || result_first || (k >= 10)) begin
          flat[10*p +: 10] = filter_out[10*k +: 10];
        end
      end
    end
    merged = flat;
  end

  always_ff @(posedge clk) begin
    if (filter_out_valid) begin
      merge <= merged;
    end
  end

  logic row_done;
  assign row_done = filter_out_valid && result_last;

  // Transpose write
  always_ff @(posedge clk) begin
    if (reset) begin
      transpose_write <= 1'b0;
    end else begin
      transpose_write <= row_done && result_row.transpose;
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      transpose_row  <= result_row.transpose_row;
      transpose_data <= merged[WORDS-1:0];
    end
  end

  // Progress of the transpose buffer, counted once the row is in it
  logic strip_end_written;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      v_strip           <= '0;
      v_written_row     <= '0;
      strip_end_written <= 1'b0;
    end else begin
      strip_end_written <= row_done && result_row.transpose && result_row.strip_end;
      if (strip_end_written) begin
        v_strip       <= v_strip + 1'b1;
        v_written_row <= '0;
      end else if (transpose_write) begin
        v_written_row <= transpose_row + 1'b1;
      end
    end
  end

  // Rows in flight
  logic row_issued;
  assign row_issued = read_grant && look_last;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {6'd0, row_issued} - {6'd0, row_done};
    end
  end

  // ==========================================================================
  // Writebacks
  // ==========================================================================

  // Writebacks take the top place of the processing role from two entries on. The strip
  // arrivals still come first, so a row is issued only with an entry kept for it.
  localparam int ENTRY_BITS = 2 + 8 + 8 + 2 + 160;

  logic [ENTRY_BITS-1:0] queue_head;
  logic                  queue_not_empty;
  logic                  queue_pop;
  logic                  queue_part;
  logic [1:0]            entry_bank;
  logic [7:0]            entry_address;
  logic [7:0]            entry_next_address;
  logic [1:0]            entry_count;
  logic [2:0]            writeback_word;
  logic [1:0][79:0]      entry_data;
  logic [1:0][79:0]      writeback_words;

  // The finished row is in the merge register in the cycle after its last operation
  row_t writeback_row;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      writeback_push <= 1'b0;
    end else begin
      writeback_push <= row_done && (result_row.writeback_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      writeback_row <= result_row;
    end
  end

  assign writeback_word = writeback_row.c0 + 3'(writeback_row.writeback_first);

  always_comb begin
    writeback_words[0] = merge[writeback_row.writeback_first];
    writeback_words[1] = merge[(writeback_row.writeback_first + 1'b1) % CONCAT];
  end

  lf_fifo #(
    .WIDTH        (ENTRY_BITS),
    .ADDRESS_BITS (3),
    .DEPTH        (6)
  ) u_writebacks (
    .clk        (clk),
    .reset      (reset || start),
    .test_mode  (test_mode),
    .push       (writeback_push),
    .push_data  ({writeback_row.row[1:0],
                  pixel_address(writeback_row.plane, writeback_row.row, writeback_word),
                  pixel_address(writeback_row.plane, writeback_row.row, writeback_word + 3'd1),
                  writeback_row.writeback_count, writeback_words}),
    .pop        (queue_pop),
    .pop_second (1'b0),
    .head       (queue_head),
    .second     (),
    .not_empty  (queue_not_empty),
    .count      (queue_count)
  );

  assign {entry_bank, entry_address, entry_next_address, entry_count, entry_data} = queue_head;
  assign queue_empty   = !queue_not_empty && !writeback_push;
  assign write_request        = queue_not_empty;
  assign write_request_urgent = queue_count >= 3'd2;
  assign write_bank    = entry_bank;
  assign write_address = queue_part ? entry_next_address : entry_address;
  assign write_data    = {48'd0, entry_data[queue_part]};
  assign queue_pop     = write_grant && (queue_part == (entry_count == 2'd2));

  always_ff @(posedge clk) begin
    if (reset || start) begin
      queue_part <= 1'b0;
    end else if (write_grant) begin
      queue_part <= !queue_pop;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (reset || start) begin
      prepass_done <= 1'b0;
    end else if (!prepass && (state != STATE_ISSUE) && (state != STATE_DRAIN)) begin
      prepass_done <= 1'b1;
    end
  end

  assign done = state == STATE_FINISHED;

endmodule
