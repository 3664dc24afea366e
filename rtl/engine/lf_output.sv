// ============================================================================
// lf_output.sv
// Streams the output unit of a finished superblock
// ============================================================================

module lf_output
  import lf_engine_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                test_mode,
  input  logic                start,
  input  logic                active,
  input  logic                first_row,
  input  logic                last_row,
  input  logic                frame_start,
  input  logic [3:0]          frame,

  // output port
  output logic [159:0]        pixel_data,
  output logic                pixel_start,
  output logic                pixel_last,
  output logic [3:0]          pixel_frame,
  output logic                pixel_valid,
  input  logic                pixel_ready_q,

  // bank reads, one requester for even rows of the unit and one for odd rows
  output logic [1:0]          request,
  output logic [1:0][1:0]     request_bank,
  output logic [1:0][7:0]     request_address,
  input  logic [1:0]          grant,
  input  logic [1:0]          read_valid,
  input  logic [1:0][127:0]   read_data,

  output logic                done
);

  // Unit window
  logic signed [7:0] luma_first;
  logic signed [7:0] chroma_first;
  logic [7:0]        luma_rows;
  logic [7:0]        chroma_rows;
  logic [8:0]        total_beats;

  assign luma_first   = first_row ? 8'sd0 : -8'sd7;
  assign chroma_first = first_row ? 8'sd0 : -8'sd3;
  assign luma_rows    = (first_row ? 8'd57 : 8'd64) + (last_row ? 8'd7 : 8'd0);
  assign chroma_rows  = (first_row ? 8'd29 : 8'd32) + (last_row ? 8'd3 : 8'd0);
  assign total_beats  = 9'({luma_rows, 2'b00} + {chroma_rows, 2'b00});

  // Two read streams; stream s reads unit rows s, s+2, s+4 ...
  logic [1:0][2:0]   stream_word;
  logic [1:0][3:0]   stream_in_flight;
  logic [1:0][1:0]   queue_count;
  logic [1:0]        stream_done;
  logic [1:0][1:0]   stream_plane;
  logic [1:0]        beat_issued;
  logic [1:0]        beat_pushed;
  logic [1:0]        stream_pop;
  logic [1:0][159:0] stream_head;
  logic [1:0]        stream_not_empty;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic signed [7:0] row;
    logic [7:0]        rows_left;
    logic              row_end;
    logic              credit;

    // Plane and row step along with the row index, two rows at a time; rows_left counts
    // the rows of the plane from the current one on.
    always_comb begin
      row_end = stream_word[s] == ((stream_plane[s] == PLANE_LUMA) ? 3'd7 : 3'd3);
      credit  = stream_word[s][0] || (({2'b00, queue_count[s]} + stream_in_flight[s]) < 4'd3);
    end

    assign stream_done[s]     = stream_plane[s] == 2'd3;
    assign request[s]         = active && !start && !stream_done[s] && credit;
    assign request_bank[s]    = row[1:0];
    assign request_address[s] = pixel_address(stream_plane[s], row, stream_word[s]);
    assign beat_issued[s]     = grant[s] && stream_word[s][0];

    always_ff @(posedge clk) begin
      if (reset || start) begin
        stream_word[s]  <= '0;
        stream_plane[s] <= PLANE_LUMA;
        row             <= luma_first + 8'(s);
        rows_left       <= luma_rows - 8'(s);
      end else if (grant[s]) begin
        stream_word[s] <= stream_word[s] + 1'b1;
        if (row_end) begin
          stream_word[s] <= '0;
          row            <= row + 8'sd2;
          rows_left      <= rows_left - 8'd2;
          if (rows_left <= 8'd2) begin
            stream_plane[s] <= stream_plane[s] + 1'b1;
            row             <= chroma_first + ((rows_left == 8'd1) ? 8'sd1 : 8'sd0);
            rows_left       <= chroma_rows - ((rows_left == 8'd1) ? 8'd1 : 8'd0);
          end
        end
      end
    end

    // Beat assembly: words return in issue order, low word first, and are registered
    // once on arrival
    logic        word_valid;
    logic [79:0] word_data;
    logic        return_odd;
    logic [79:0] low_word;

    always_ff @(posedge clk) begin
      if (reset || start) begin
        word_valid <= 1'b0;
        return_odd <= 1'b0;
      end else begin
        word_valid <= read_valid[s];
        if (word_valid) begin
          return_odd <= !return_odd;
        end
      end
    end

    always_ff @(posedge clk) begin
      word_data <= read_data[s][79:0];
      if (word_valid && !return_odd) begin
        low_word <= word_data;
      end
    end

    assign beat_pushed[s] = word_valid && return_odd;

    always_ff @(posedge clk) begin
      if (reset || start) begin
        stream_in_flight[s] <= '0;
      end else begin
        stream_in_flight[s] <= stream_in_flight[s] + {3'd0, beat_issued[s]} - {3'd0, beat_pushed[s]};
      end
    end

    lf_fifo #(
      .WIDTH        (160),
      .ADDRESS_BITS (1),
      .DEPTH        (3)
    ) u_queue (
      .clk        (clk),
      .reset      (reset || start),
      .test_mode  (test_mode),
      .push       (beat_pushed[s]),
      .push_data  ({word_data, low_word}),
      .pop        (stream_pop[s]),
      .pop_second (1'b0),
      .head       (stream_head[s]),
      .second     (),
      .not_empty  (stream_not_empty[s]),
      .count      (queue_count[s])
    );
  end

  // Sender: unit rows alternate between the two queues
  logic [7:0] send_row;
  logic [1:0] send_beat;
  logic [8:0] sent_beats;
  logic       send_stream;
  logic       send_luma;
  logic       send;
  logic       send_row_end;

  assign send_stream  = send_row[0];
  assign send_luma    = send_row < luma_rows;
  assign send_row_end = send_beat == (send_luma ? 2'd3 : 2'd1);
  assign send         = active && !start && pixel_ready_q
                     && stream_not_empty[send_stream];

  assign stream_pop[0] = send && !send_stream;
  assign stream_pop[1] = send && send_stream;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      send_row   <= '0;
      send_beat  <= '0;
      sent_beats <= '0;
    end else if (send) begin
      sent_beats <= sent_beats + 1'b1;
      send_beat  <= send_beat + 1'b1;
      if (send_row_end) begin
        send_beat <= '0;
        send_row  <= send_row + 1'b1;
      end
    end
  end

  // Port registers
  // The data register is held inverted, so the kit's flops, which have only an inverted
  // output, drive the pin with no inverter.
  logic [159:0] pixel_data_inverted;

  assign pixel_data = ~pixel_data_inverted;

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_valid <= 1'b0;
      pixel_last  <= 1'b0;
      pixel_start <= 1'b0;
    end else begin
      pixel_valid <= send;
      if (send) begin
        pixel_last  <= sent_beats == total_beats - 1'b1;
        pixel_start <= (sent_beats == '0) && frame_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      pixel_data_inverted <= ~stream_head[send_stream];
      pixel_frame         <= frame;
    end
  end

  assign done = sent_beats == total_beats;

endmodule
