// ============================================================================
// lf_shared_edge.sv
// Filters the west neighbour's strip against column 0
// ============================================================================

module lf_shared_edge
  import broom_lf_pkg::*;
  import lf_engine_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         start,
  input  logic         active,
  input  logic [2:0]   sharpness,

  // strip back to the west
  output logic [79:0]  return_data,
  output logic         return_valid,
  input  logic         return_ready_q,

  // bank reads of column 0, the parked strip and the edge words
  output logic         read_request,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic         read_valid,
  input  logic [127:0] read_data,

  // filter slots lent by the horizontal pass
  output logic         filter_valid,
  output logic [1:0]   filter_length,
  output logic         filter_chroma,
  output logic [5:0]   filter_level,
  output logic [2:0]   filter_sharpness,
  output logic [139:0] filter_pixels,
  output logic [26:0]  filter_tag,
  input  logic         filter_grant,
  input  logic         out_valid,
  input  logic [139:0] out_pixels,
  input  logic [26:0]  out_tag,

  // bank writes of column 0
  output logic         write_request,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  input  logic         write_grant,

  output logic         done
);

  // Rows 0..63 are luma, 64..95 Cb and 96..127 Cr
  function automatic logic [1:0] plane_of(input logic [7:0] index);
    return (index < 8'd64) ? PLANE_LUMA : (index < 8'd96) ? PLANE_CB : PLANE_CR;
  endfunction

  function automatic logic signed [7:0] row_of(input logic [7:0] index);
    return (index < 8'd64) ? 8'(index[5:0]) : 8'(index[4:0]);
  endfunction

  // ==========================================================================
  // Column-0 words, strip words and edge bytes
  // ==========================================================================

  // A row reads its edge word (every fourth row), its strip word (every luma row and
  // every other chroma row, as a chroma beat holds two rows) and its column-0 word.
  localparam logic [1:0] KIND_ROW   = 2'd0;
  localparam logic [1:0] KIND_EDGE  = 2'd1;
  localparam logic [1:0] KIND_STRIP = 2'd2;

  logic [7:0]        read_row;
  logic              read_edge_done;
  logic              read_strip_done;
  logic [1:0]        read_plane;
  logic signed [7:0] read_row_number;
  logic              edge_needed;
  logic              strip_needed;
  logic [5:0]        edge_word;
  logic [6:0]        strip_beat;
  logic [2:0]        rows_in_flight;
  logic [1:0]        row_count;
  logic              word_issue;

  assign read_plane      = plane_of(read_row);
  assign read_row_number = row_of(read_row);
  assign edge_needed     = (read_row_number[1:0] == 2'd0) && !read_edge_done;
  assign strip_needed    = (!read_row[6] || !read_row[0]) && !read_strip_done;
  assign strip_beat      = read_row[6] ? 7'd32 + {1'b0, read_row[6:1]} : read_row[6:0];
  assign edge_word       = (read_plane == PLANE_LUMA) ? {2'd0, read_row_number[5:2]}
                         : (read_plane == PLANE_CB)   ? 6'd32 + {4'd0, read_row_number[4:3]}
                                                      : 6'd40 + {4'd0, read_row_number[4:3]};

  assign read_request = active && !start && !read_row[7]
                     && ((rows_in_flight + {1'b0, row_count}) < 3'd2);
  assign read_bank    = edge_needed  ? edge_word[1:0]
                      : strip_needed ? strip_beat[1:0] : read_row_number[1:0];
  assign read_address = edge_needed  ? edge_address(edge_word)
                      : strip_needed ? strip_address(strip_beat) : pixel_address(read_plane, read_row_number, 3'd0);
  assign word_issue   = read_grant && !edge_needed && !strip_needed;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      read_row        <= '0;
      read_edge_done  <= 1'b0;
      read_strip_done <= 1'b0;
    end else if (read_grant) begin
      if (edge_needed) begin
        read_edge_done <= 1'b1;
      end else if (strip_needed) begin
        read_strip_done <= 1'b1;
      end else begin
        read_edge_done  <= 1'b0;
        read_strip_done <= 1'b0;
        read_row        <= read_row + 1'b1;
      end
    end
  end

  logic [2:0][1:0] tag_kind;
  logic [2:0][3:0] tag_byte;

  always_ff @(posedge clk) begin
    tag_kind[0] <= edge_needed ? KIND_EDGE : strip_needed ? KIND_STRIP : KIND_ROW;
    tag_kind[1] <= tag_kind[0];
    tag_kind[2] <= tag_kind[1];
    tag_byte[0] <= (read_plane == PLANE_LUMA) ? 4'd0 : {read_row_number[2], 3'd0};
    tag_byte[1] <= tag_byte[0];
    tag_byte[2] <= tag_byte[1];
  end

  logic [7:0]  edge_byte;
  logic [79:0] strip_word;
  logic        row_push;

  assign row_push = read_valid && (tag_kind[2] == KIND_ROW);

  always_ff @(posedge clk) begin
    if (read_valid && (tag_kind[2] == KIND_EDGE)) begin
      edge_byte <= read_data[8*tag_byte[2] +: 8];
    end
    if (read_valid && (tag_kind[2] == KIND_STRIP)) begin
      strip_word <= read_data[79:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      rows_in_flight <= '0;
    end else begin
      rows_in_flight <= rows_in_flight + {2'd0, word_issue} - {2'd0, row_push};
    end
  end

  logic [167:0] row_head;
  logic         row_not_empty;
  logic         row_pop;

  lf_fifo #(
    .WIDTH        (168),
    .ADDRESS_BITS (1)
  ) u_rows (
    .clk        (clk),
    .reset      (reset || start),
    .test_mode  (test_mode),
    .push       (row_push),
    .push_data  ({edge_byte, strip_word, read_data[79:0]}),
    .pop        (row_pop),
    .pop_second (1'b0),
    .head       (row_head),
    .second     (),
    .not_empty  (row_not_empty),
    .count      (row_count)
  );

  // ==========================================================================
  // Filter: the strip is the p side, column 0 the q side
  // ==========================================================================

  logic [7:0]   op_row;
  logic         op_chroma;
  logic         op_odd;
  logic [2:0]   ops_in_flight;
  logic [1:0]   write_count;
  logic [1:0]   return_count;
  logic         op_issue;
  logic         op_ready;
  logic [139:0] window;
  logic [7:0]   op_byte;
  logic [79:0]  strip_head;

  assign strip_head = row_head[159:80];

  assign op_chroma = op_row >= 8'd64;
  assign op_odd    = op_row[0];
  assign op_byte   = row_head[167:160];
  assign op_ready  = active && !start && !op_row[7] && row_not_empty
                  && ((ops_in_flight + {1'b0, write_count}) < 3'd2) && ((ops_in_flight + {1'b0, return_count}) < 3'd2);
  assign op_issue  = op_ready && filter_grant;
  assign row_pop   = op_issue;

  always_comb begin
    window = '0;
    if (!op_chroma) begin
      window[69:0] = strip_head[79:10];
    end else begin
      window[69:30] = op_odd ? strip_head[79:40] : strip_head[39:0];
    end
    window[139:70] = row_head[69:0];
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      op_row <= '0;
    end else if (op_issue) begin
      op_row <= op_row + 1'b1;
    end
  end

  assign filter_valid     = op_ready;
  assign filter_length    = op_byte[7:6];
  assign filter_chroma    = op_chroma;
  assign filter_level     = op_byte[5:0];
  assign filter_sharpness = sharpness;
  assign filter_pixels    = window;
  assign filter_tag       = {op_row[6:0], row_head[79:70], strip_head[9:0]};

  logic [6:0] result_row;
  logic [9:0] result_last_pixel;
  logic [9:0] result_strip_pixel;

  assign {result_row, result_last_pixel, result_strip_pixel} = out_tag;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      ops_in_flight <= '0;
    end else begin
      ops_in_flight <= ops_in_flight + {2'd0, op_issue} - {2'd0, out_valid};
    end
  end

  // ==========================================================================
  // Results: column 0 back to the bank, the strip back to the west
  // ==========================================================================

  logic [86:0] write_head;
  logic        write_not_empty;
  logic        write_pop;
  logic [7:0]  write_row;

  lf_fifo #(
    .WIDTH        (87),
    .ADDRESS_BITS (1)
  ) u_writes (
    .clk        (clk),
    .reset      (reset || start),
    .test_mode  (test_mode),
    .push       (out_valid),
    .push_data  ({result_row, result_last_pixel, out_pixels[139:70]}),
    .pop        (write_pop),
    .pop_second (1'b0),
    .head       (write_head),
    .second     (),
    .not_empty  (write_not_empty),
    .count      (write_count)
  );

  logic signed [7:0] write_row_number;

  assign write_row        = {1'b0, write_head[86:80]};
  assign write_row_number = row_of(write_row);
  assign write_request    = write_not_empty && !start;
  assign write_bank       = write_row_number[1:0];
  assign write_address    = pixel_address(plane_of(write_row), write_row_number, 3'd0);
  assign write_data    = {48'd0, write_head[79:0]};
  assign write_pop     = write_grant;

  logic [39:0] even_half;
  logic        return_push;
  logic [79:0] return_beat;
  logic        result_chroma;

  assign result_chroma = result_row[6];
  assign return_push   = out_valid && (!result_chroma || result_row[0]);
  assign return_beat   = !result_chroma ? {out_pixels[69:0], result_strip_pixel}
                                        : {out_pixels[69:30], even_half};

  always_ff @(posedge clk) begin
    if (out_valid && result_chroma && !result_row[0]) begin
      even_half <= out_pixels[69:30];
    end
  end

  logic [79:0] return_head;
  logic        return_not_empty;
  logic        send;

  lf_fifo #(
    .WIDTH        (80),
    .ADDRESS_BITS (1)
  ) u_returns (
    .clk        (clk),
    .reset      (reset || start),
    .test_mode  (test_mode),
    .push       (return_push),
    .push_data  (return_beat),
    .pop        (send),
    .pop_second (1'b0),
    .head       (return_head),
    .second     (),
    .not_empty  (return_not_empty),
    .count      (return_count)
  );

  // The returned strip is a unit: its first beat waits for ready, the others go as
  // they come
  logic return_started;

  assign send = return_not_empty && (return_ready_q || return_started) && !start;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      return_started <= 1'b0;
    end else if (send) begin
      return_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= send;
    end
  end

  // The data register is held inverted, so the kit's flops, which have only an inverted
  // output, drive the pin with no inverter.
  logic [79:0] return_data_inverted;

  always_ff @(posedge clk) begin
    if (send) begin
      return_data_inverted <= ~return_head;
    end
  end

  assign return_data = ~return_data_inverted;

  // Completion, counted a cycle after each write
  logic [7:0] rows_written;
  logic [6:0] beats_returned;
  logic       written;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      rows_written   <= '0;
      beats_returned <= '0;
      written        <= 1'b0;
    end else begin
      written <= write_grant;
      if (written) begin
        rows_written <= rows_written + 1'b1;
      end
      if (send) begin
        beats_returned <= beats_returned + 1'b1;
      end
    end
  end

  assign done = rows_written[7] && (beats_returned == 7'd96);

  // Assertions wait for a full reset
  logic assertions_armed;

  lf_assertion_arm u_assertion_arm (
    .clk   (clk),
    .reset (reset),
    .armed (assertions_armed)
  );

  // The returned-beat count moves only on a send. A count that moved between sends would
  // reach 96 only after the last send, so done and the outputs may never show it; this
  // check sees it in the first cycle without a send.
  logic [6:0] beats_returned_before = '0;
  logic       beats_held            = 1'b0;

  always_ff @(posedge clk) begin
    beats_returned_before <= beats_returned;
    beats_held            <= !(reset || start) && !send;
    if (assertions_armed && !reset && beats_held) begin
      assert (beats_returned == beats_returned_before);
    end
  end

endmodule
