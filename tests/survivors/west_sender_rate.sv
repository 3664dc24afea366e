// ============================================================================
// west_sender_rate.sv
// Send rate of the strip sender, for proof
// ============================================================================

// The sender sends two beats at most in any four cycles, whatever its grants,
// ready, starts and resets. Its credit of two beats runs from the read grant
// to the send, and bank reads return three cycles after their grant, as in
// lf_banks. A start comes only with no read under way, because the engine
// starts its next strip only after the last one is back. CONTROL bounds the
// sends to one in two cycles, which back-to-back sends must break.
module west_sender_rate (
  input logic         clk,
  input logic         reset,
  input logic         start,
  input logic         active,
  input logic         strip_ready_q,
  input logic         grant,
  input logic [127:0] read_data
);

  logic [3:0] cycles = 4'd0;

  always_ff @(posedge clk) begin
    if (cycles != 4'd8) begin
      cycles <= cycles + 4'd1;
    end
  end

  // Bank reads
  logic [2:0] reads;

  always_ff @(posedge clk) begin
    if (reset) begin
      reads <= '0;
    end else begin
      reads <= {reads[1:0], grant};
    end
  end

  logic strip_valid;
  logic request;

  lf_sender u_sender (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (1'b0),
    .start           (start),
    .active          (active),
    .strip_data      (),
    .strip_valid     (strip_valid),
    .strip_ready_q   (strip_ready_q),
    .request         (request),
    .request_bank    (),
    .request_address (),
    .grant           (grant),
    .read_valid      (reads[2]),
    .read_data       (read_data)
  );

  logic [2:0] sent;

  always_ff @(posedge clk) begin
    sent <= {sent[1:0], strip_valid};
  end

  // Reads in flight that carry a beat
  logic [2:0] beat_reads;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      beat_reads[k] = reads[k] && (!u_sender.tag_chroma[k] || u_sender.tag_odd[k]);
    end
  end

  always_comb begin
    if (cycles != 4'd8) begin
      assume (reset);
    end
    assume (!grant || request);
    assume (!start || reads == '0);
  end

  always_comb begin
    if (!reset && cycles == 4'd8) begin
`ifdef CONTROL
      back_to_back: assert (!(strip_valid && sent[0]));
`else
      rate: assert ($countones({strip_valid, sent}) <= 2);
`endif

      // Invariants of the credit count
      assert (u_sender.beats_in_flight == 3'($countones(beat_reads)));
      assert ({1'b0, u_sender.queue_count} + u_sender.beats_in_flight <= 3'd2);
      // An odd chroma row asks without credit, because its even row took the pair's
      assert (!(u_sender.chroma && u_sender.next_row[0])
              || {1'b0, u_sender.queue_count} + u_sender.beats_in_flight <= 3'd1);
    end
  end

endmodule
