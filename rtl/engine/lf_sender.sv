// ============================================================================
// lf_sender.sv
// Sends the right strip to the east neighbour
// ============================================================================

module lf_sender
  import lf_engine_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         start,
  input  logic         active,

  // strip to the east
  output logic [79:0]  strip_data,
  output logic         strip_valid,
  input  logic         strip_ready_q,

  // bank reads
  output logic         request,
  output logic [1:0]   request_bank,
  output logic [7:0]   request_address,
  input  logic         grant,
  input  logic         read_valid,
  input  logic [127:0] read_data
);

  // Reads: word 7 of each luma row, word 3 of each chroma row
  logic [6:0]        next_row;
  logic              chroma;
  logic [1:0]        plane;
  logic signed [7:0] row;
  logic [1:0]        queue_count;
  logic [2:0]        beats_in_flight;
  logic              beat_issued;
  logic              credit;

  assign chroma = next_row >= 7'd64;
  assign plane  = !chroma ? PLANE_LUMA : (next_row < 7'd96) ? PLANE_CB : PLANE_CR;
  assign row    = chroma ? 8'(next_row[4:0]) : 8'(next_row[5:0]);
  assign credit = ({1'b0, queue_count} + beats_in_flight) < 3'd2;

  // Rows 0..63 are luma, 64..127 the two chroma planes; a chroma beat holds two rows.
  logic [7:0] beat_count_issued;

  assign request         = active && !start && !(beat_count_issued == 8'd96) && (credit || (chroma && next_row[0]));
  assign request_bank    = row[1:0];
  assign request_address = pixel_address(plane, row, chroma ? 3'd3 : 3'd7);
  assign beat_issued     = grant && (!chroma || next_row[0]);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      next_row          <= '0;
      beat_count_issued <= '0;
    end else if (grant) begin
      next_row <= next_row + 1'b1;
      if (beat_issued) begin
        beat_count_issued <= beat_count_issued + 1'b1;
      end
    end
  end

  // Returned words, tagged with their kind
  logic [2:0] tag_chroma;
  logic [2:0] tag_odd;

  always_ff @(posedge clk) begin
    tag_chroma <= {tag_chroma[1:0], chroma};
    tag_odd    <= {tag_odd[1:0], next_row[0]};
  end

  logic [39:0] even_half;
  logic        push;
  logic [79:0] push_data;

  assign push      = read_valid && (!tag_chroma[2] || tag_odd[2]);
  assign push_data = !tag_chroma[2] ? read_data[79:0] : {read_data[79:40], even_half};

  always_ff @(posedge clk) begin
    if (read_valid && tag_chroma[2] && !tag_odd[2]) begin
      even_half <= read_data[79:40];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      beats_in_flight <= '0;
    end else begin
      beats_in_flight <= beats_in_flight + {2'd0, beat_issued} - {2'd0, push};
    end
  end

  // Beat queue and port register
  logic [79:0] head;
  logic        not_empty;
  logic        send;

  lf_fifo #(
    .WIDTH        (80),
    .ADDRESS_BITS (1)
  ) u_queue (
    .clk        (clk),
    .reset      (reset || start),
    .test_mode  (test_mode),
    .push       (push),
    .push_data  (push_data),
    .pop        (send),
    .pop_second (1'b0),
    .head       (head),
    .second     (),
    .not_empty  (not_empty),
    .count      (queue_count)
  );

  // The strip is a unit: its first beat waits for ready, the others go as they come
  logic started;

  assign send = not_empty && (strip_ready_q || started);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      started <= 1'b0;
    end else if (send) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      strip_valid <= 1'b0;
    end else begin
      strip_valid <= send;
    end
  end

  // The data register is held inverted, so the kit's flops, which have only an inverted
  // output, drive the pin with no inverter.
  logic [79:0] strip_data_inverted;

  always_ff @(posedge clk) begin
    if (send) begin
      strip_data_inverted <= ~head;
    end
  end

  assign strip_data = ~strip_data_inverted;

endmodule
