// ============================================================================
// lf_line_reader.sv
// Fetches the line-buffer rows above a superblock
// ============================================================================

module lf_line_reader
  import lf_engine_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         start,
  input  logic         active,
  input  logic [6:0]   column,

  // line-buffer ports
  output logic [6:0]   request_column,
  output logic [4:0]   request_word,
  output logic         request_valid,
  input  logic         request_ready_q,
  input  logic [239:0] data_q,
  input  logic         data_valid_q,

  // bank requests
  output logic         write_request,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  input  logic         write_grant,

  output logic         done
);

  logic [4:0]   next_request;
  logic [1:0]   outstanding;
  logic [4:0]   write_word;
  logic [1:0]   write_part;
  logic [239:0] head;
  logic         not_empty;
  logic [1:0]   count;
  logic         send;
  logic         pop;

  // Requests, only with room for the answer
  assign send = active && !start && request_ready_q && (next_request != 5'd27)
             && ((outstanding + count) < 2'd2);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      next_request  <= '0;
      outstanding   <= '0;
      request_valid <= 1'b0;
    end else begin
      request_valid <= send;
      if (send) begin
        next_request <= next_request + 1'b1;
      end
      outstanding <= outstanding + {1'b0, send} - {1'b0, data_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      request_column <= column;
      request_word   <= next_request;
    end
  end

  lf_fifo #(
    .WIDTH        (240),
    .ADDRESS_BITS (1)
  ) u_words (
    .clk        (clk),
    .reset      (reset || start),
    .test_mode  (test_mode),
    .push       (data_valid_q),
    .push_data  (data_q),
    .pop        (pop),
    .pop_second (1'b0),
    .head       (head),
    .second     (),
    .not_empty  (not_empty),
    .count      (count)
  );

  // Three pixel words of each line word
  logic [1:0]        plane;
  logic signed [7:0] row;
  logic [2:0]        word;
  logic              last_part;

  lf_line_walk #(
    .LUMA_FIRST   (-8'sd7),
    .CHROMA_FIRST (-8'sd3)
  ) u_walk (
    .clk     (clk),
    .restart (reset || start),
    .step    (write_grant),
    .plane   (plane),
    .row     (row),
    .word    (word)
  );

  assign last_part = (write_part == 2'd2) || ((write_word == 5'd26) && (write_part == 2'd1));

  assign write_request = not_empty && !done && !start;
  assign write_bank    = row[1:0];
  assign write_address = pixel_address(plane, row, word);
  assign write_data    = {48'd0, head[80*write_part +: 80]};
  assign pop           = write_grant && last_part;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      write_word <= '0;
      write_part <= '0;
    end else if (write_grant) begin
      if (last_part) begin
        write_word <= write_word + 1'b1;
        write_part <= '0;
      end else begin
        write_part <= write_part + 1'b1;
      end
    end
  end

  assign done = write_word == 5'd27;

endmodule
