// ============================================================================
// lf_return.sv
// Stores the own strip returned by the east neighbour
// ============================================================================

module lf_return
  import lf_engine_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         start,

  // returned strip from the port register
  input  logic [79:0]  strip_data,
  input  logic         strip_valid,

  // arrival writes
  output logic         arrive_request,
  output logic [1:0]   arrive_bank,
  output logic [7:0]   arrive_address,
  output logic [127:0] arrive_data,
  input  logic         arrive_grant,

  // chroma merge
  output logic         request,
  output logic [1:0]   request_bank,
  output logic         request_write,
  output logic [7:0]   request_address,
  output logic [127:0] request_data,
  input  logic         grant,
  input  logic         read_valid,
  input  logic [127:0] read_data,

  output logic         idle,
  output logic         done
);

  // ==========================================================================
  // Arrival
  // ==========================================================================

  // Luma beats replace word 7 of their row at once. Chroma beats hold the upper halves
  // of word 3 of two rows, so they are parked and merged once the strip is in.
  logic [6:0]  beat;
  logic [4:0]  park_beat;
  logic [89:0] arrive_head;
  logic        arrive_not_empty;
  logic [1:0]  arrive_bank_in;
  logic [7:0]  arrive_address_in;
  logic        arrived;

  assign park_beat         = 5'(beat - 7'd64);
  assign arrive_bank_in    = beat[6] ? park_bank(park_beat) : beat[1:0];
  assign arrive_address_in = beat[6] ? park_address(park_beat) : pixel_address(PLANE_LUMA, 8'(beat[5:0]), 3'd7);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      beat <= '0;
    end else if (strip_valid) begin
      beat <= beat + 1'b1;
    end
  end

  lf_fifo #(
    .WIDTH        (90),
    .ADDRESS_BITS (2),
    .DEPTH        (3)
  ) u_arrivals (
    .clk        (clk),
    .reset      (reset || start),
    .test_mode  (test_mode),
    .push       (strip_valid),
    .push_data  ({arrive_bank_in, arrive_address_in, strip_data}),
    .pop        (arrive_grant),
    .pop_second (1'b0),
    .head       (arrive_head),
    .second     (),
    .not_empty  (arrive_not_empty),
    .count      ()
  );

  assign arrive_request = arrive_not_empty;
  assign arrive_bank    = arrive_head[89:88];
  assign arrive_address = arrive_head[87:80];
  assign arrive_data    = {48'd0, arrive_head[79:0]};
  assign arrived        = (beat == 7'd96) && !arrive_not_empty;
  assign idle           = beat == '0;

  // ==========================================================================
  // Chroma merge: the parked beat, then word 3 of both rows, then both writes
  // ==========================================================================

  typedef enum logic [1:0] {
    PARK,
    READ,
    COLLECT,
    WRITE
  } state_t;

  state_t            state;
  logic [5:0]        merge_beat;
  logic              part;
  logic [1:0]        returned;
  logic [79:0]       parked;
  logic [1:0][39:0]  low_half;
  logic [1:0]        plane;
  logic signed [7:0] row;

  assign plane = merge_beat[4] ? PLANE_CR : PLANE_CB;
  assign row   = 8'({merge_beat[3:0], part});

  assign request         = arrived && !done && (state != COLLECT);
  assign request_write   = state == WRITE;
  assign request_bank    = (state == PARK) ? park_bank(merge_beat[4:0]) : row[1:0];
  assign request_address = (state == PARK) ? park_address(merge_beat[4:0]) : pixel_address(plane, row, 3'd3);
  assign request_data    = {48'd0, part ? parked[79:40] : parked[39:0], low_half[part]};

  always_ff @(posedge clk) begin
    if (reset || start) begin
      state      <= PARK;
      merge_beat <= '0;
      part       <= 1'b0;
      returned   <= '0;
    end else begin
      case (state)
        PARK: begin
          if (request && grant) begin
            state <= READ;
          end
        end
        READ: begin
          if (grant) begin
            part <= !part;
            if (part) begin
              state <= COLLECT;
            end
          end
        end
        COLLECT: begin
          if (returned == 2'd3) begin
            state    <= WRITE;
            returned <= '0;
          end
        end
        default: begin
          if (grant) begin
            part <= !part;
            if (part) begin
              state      <= PARK;
              merge_beat <= merge_beat + 1'b1;
            end
          end
        end
      endcase
      if (read_valid) begin
        returned <= returned + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && (returned == 2'd0)) begin
      parked <= read_data[79:0];
    end
    if (read_valid && (returned != 2'd0)) begin
      low_half[returned[1]] <= read_data[39:0];
    end
  end

  assign done = merge_beat == 6'd32;

  // Assertions wait for a full reset
  logic assertions_armed;

  lf_assertion_arm u_assertion_arm (
    .clk   (clk),
    .reset (reset),
    .armed (assertions_armed)
  );

  // The read count is clear while the merge parks a beat or writes. A count cleared a
  // cycle late, in the first write cycle, meets no read there, so the outputs may never
  // show it; this check sees it in that cycle.
  always_ff @(posedge clk) begin
    if (assertions_armed && !reset && !start) begin
      assert (!((state == PARK) || (state == WRITE)) || (returned == 2'd0));
    end
  end

endmodule
