// ============================================================================
// return_bank_steps.sv
// Banks of consecutive returned beats, for proof
// ============================================================================

// The shared edge sends two beats in consecutive cycles only for luma beats,
// so the east neighbour's return arrivals never ask one bank in two
// consecutive cycles. The bank of each beat is lf_return's own text, which
// tests/top_survivors.sh finds word for word in lf_return.sv. CONTROL forbids
// back-to-back sends, which luma beats must break.
//
// Grants, ready, starts and resets are free. Bank reads return three cycles
// after their grant, and the borrowed filter returns its results in order
// four cycles after the issue, as lf_banks and lf_filter do. A start comes
// only with no read or result under way, because the engine starts the next
// strip only once the last one is filtered and written.
module return_bank_steps
  import lf_engine_pkg::*;
(
  input logic         clk,
  input logic         reset,
  input logic         start,
  input logic         active,
  input logic [2:0]   sharpness,
  input logic         return_ready_q,
  input logic         read_grant,
  input logic [127:0] read_data,
  input logic         filter_grant,
  input logic [139:0] out_pixels,
  input logic         write_grant
);

  logic [3:0] cycles = 4'd0;

  always_ff @(posedge clk) begin
    if (cycles != 4'd8) begin
      cycles <= cycles + 4'd1;
    end
  end

  logic        read_request;
  logic        filter_valid;
  logic [26:0] filter_tag;
  logic        write_request;

  // Bank reads and filter stages
  logic [2:0]       reads;
  logic [3:0]       results;
  logic [3:0][26:0] tags;

  always_ff @(posedge clk) begin
    if (reset) begin
      reads   <= '0;
      results <= '0;
    end else begin
      reads   <= {reads[1:0], read_grant};
      results <= {results[2:0], filter_valid && filter_grant};
    end
    tags <= {tags[2:0], filter_tag};
  end

  lf_shared_edge u_edge (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (1'b0),
    .start            (start),
    .active           (active),
    .sharpness        (sharpness),
    .return_data      (),
    .return_valid     (),
    .return_ready_q   (return_ready_q),
    .read_request     (read_request),
    .read_bank        (),
    .read_address     (),
    .read_grant       (read_grant),
    .read_valid       (reads[2]),
    .read_data        (read_data),
    .filter_valid     (filter_valid),
    .filter_length    (),
    .filter_chroma    (),
    .filter_level     (),
    .filter_sharpness (),
    .filter_pixels    (),
    .filter_tag       (filter_tag),
    .filter_grant     (filter_grant),
    .out_valid        (results[3]),
    .out_pixels       (out_pixels),
    .out_tag          (tags[3]),
    .write_request    (write_request),
    .write_bank       (),
    .write_address    (),
    .write_data       (),
    .write_grant      (write_grant),
    .done             ()
  );

  // Beats returned by the first results of a strip
  function automatic logic [7:0] beats_of(input logic [7:0] filtered);
    return (filtered <= 8'd64) ? filtered : 8'd64 + ((filtered - 8'd64) >> 1);
  endfunction

  logic       send;
  logic       sent_before;
  logic [6:0] beat;

  assign send = u_edge.send;
  assign beat = u_edge.beats_returned;

  // Arrival bank of the beat sent now
  logic [4:0] park_beat;
  logic [1:0] arrive_bank_in;
  logic [1:0] bank_before;

  // From lf_return.sv
  assign park_beat         = 5'(beat - 7'd64);
  assign arrive_bank_in    = beat[6] ? park_bank(park_beat) : beat[1:0];
  // End of lf_return.sv text

  always_ff @(posedge clk) begin
    sent_before <= send;
    bank_before <= arrive_bank_in;
  end

  // Results in flight up to each filter stage, oldest last
  logic [3:0][2:0] results_to;

  always_comb begin
    results_to[0] = {2'd0, results[0]};
    for (int k = 1; k < 4; k++) begin
      results_to[k] = results_to[k - 1] + {2'd0, results[k]};
    end
  end

  always_comb begin
    if (cycles != 4'd8) begin
      assume (reset);
    end
    assume (!read_grant || read_request);
    assume (!write_grant || write_request);
    assume (!start || (reads == '0 && results == '0));
  end

  always_comb begin
    if (!reset && cycles == 4'd8) begin
`ifdef CONTROL
      back_to_back: assert (!(send && sent_before));
`else
      bank_steps: assert (!(send && sent_before) || arrive_bank_in != bank_before);
      luma_pairs: assert (!(send && sent_before) || beat < 7'd64);
`endif

      // Invariants of the filter and the return queue
      assert (u_edge.ops_in_flight == results_to[3]);
      for (int k = 0; k < 4; k++) begin
        assert (!results[k] || tags[k][26:20] == u_edge.op_row[6:0] - 7'(results_to[k]));
      end
      assert ({1'b0, beat} + 8'(u_edge.return_count) == beats_of(u_edge.op_row - 8'(u_edge.ops_in_flight)));
      assert (u_edge.return_started == (beat != 7'd0));
      assert (!u_edge.return_started || u_edge.return_count <= 2'd1);
      assert (u_edge.return_count != 2'd2 || (u_edge.ops_in_flight == 3'd0 && beat == 7'd0));
      assert (u_edge.return_count <= 2'd2 && u_edge.write_count <= 2'd2);
    end
  end

endmodule
