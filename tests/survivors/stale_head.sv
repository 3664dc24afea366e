// ============================================================================
// stale_head.sv
// Stale FIFO head at the packet decoder, for proof
// ============================================================================

// While the decoder waits for a superblock header, the head register of the
// mode-info FIFO never holds, without its valid flag, a header of the
// superblock that is due. The superblock deltas are loaded on such a header,
// so their enable does not depend on head_valid. CONTROL drops head_valid from
// the first check, which a header taken in the usual way must break.
//
// After a reset alone the decoder discards beats in TOKEN and DRAIN, which
// must never meet a paired frame that is still live. The synchronized
// entropy reset stays high for eight cycles or more (Broom-LF Specification,
// section 2.3), so it is assumed high for two cycles at least: a frame that
// pairs in the cycle in which the reset begins is then lost in the next.
module stale_head_check (
  input logic clk,
  input logic reset,
  input logic entropy_reset_core,
  input logic entropy_reset_seen,
  input logic no_packet_since_reset,
  input logic idle,
  input logic waiting_packet,
  input logic waiting_header,
  input logic waiting_token,
  input logic seeking,
  input logic filing,
  input logic lost,
  input logic paired,
  input logic head_valid,
  input logic head_is_header,
  input logic header_match
);

  logic entropy_reset_before = 1'b0;

  always_ff @(posedge clk) begin
    entropy_reset_before <= entropy_reset_seen;
  end

`ifdef CONTROL
  localparam bit STALE_ONLY = 1'b0;
`else
  localparam bit STALE_ONLY = 1'b1;
`endif

  always_comb begin
    if (!reset) begin
      assert (!(waiting_header && !lost && (!head_valid || !STALE_ONLY) && head_is_header && header_match));
      assert (!(waiting_token && !lost && paired && !head_valid && head_is_header));
      assert (!(seeking && paired));
      assert (!(filing && !paired));
      assert (!(no_packet_since_reset && paired && !lost && !idle)
              || (waiting_packet && !head_valid && entropy_reset_seen && !entropy_reset_before));
    end
    if (entropy_reset_seen && !entropy_reset_before) begin
      assume (entropy_reset_core);
    end
  end

endmodule

bind packet_decoder stale_head_check u_stale_head_check (
  .clk                   (clk),
  .reset                 (reset),
  .entropy_reset_core    (entropy_reset_core),
  .entropy_reset_seen    (entropy_reset_seen),
  .no_packet_since_reset (no_packet_since_reset),
  .idle                  (state == IDLE),
  .waiting_packet        (state == PACKET),
  .waiting_header        (state == HEADER),
  .waiting_token         (state == TOKEN),
  .seeking               (state == SEEK),
  .filing                (state == PACKET || state == HEADER || state == RECORDS),
  .lost                  (lost),
  .paired                (current_paired),
  .head_valid            (head_valid),
  .head_is_header        (head_kind == KIND_HEADER),
  .header_match          (header_match)
);

// The FIFO's core side as the decoder sees it: the head loads whenever the
// FIFO is not empty and the head is free or popped, and its valid flag
// clears on a read reset. The words, the emptiness and every other input are
// free, and the head word may change at any time during a read reset.
module stale_head (
  input logic        clk,
  input logic        reset,
  input logic        entropy_reset_core,
  input logic        fifo_empty,
  input logic [63:0] fifo_word,
  input logic        frame_valid,
  input logic [3:0]  frame_number,
  input logic [19:0] frame_size,
  input logic        token_take,
  input logic        release_valid,
  input logic        release_bank,
  input logic        generator_idle
);

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_pop;
  logic        read_reset;
  logic        load;
  logic        started = 1'b0;

  assign read_reset = reset | entropy_reset_core;
  assign load       = ~fifo_empty & (~head_valid | head_pop);

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (read_reset) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
    if (load || read_reset) begin
      head_data <= fifo_word;
    end
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  packet_decoder u_decoder (
    .clk                  (clk),
    .reset                (reset),
    .entropy_reset_core   (entropy_reset_core),
    .head_valid           (head_valid),
    .head_data            (head_data),
    .head_pop             (head_pop),
    .frame_valid          (frame_valid),
    .frame_number         (frame_number),
    .frame_size           (frame_size),
    .frame_ready          (),
    .record_write         (),
    .record_bank          (),
    .record_address       (),
    .record_data          (),
    .token_valid          (),
    .token_filtered       (),
    .token_bank           (),
    .token_column         (),
    .token_row            (),
    .token_take           (token_take),
    .release_valid        (release_valid),
    .release_bank         (release_bank),
    .generator_idle       (generator_idle),
    .current_number       (),
    .current_width8       (),
    .current_height8      (),
    .current_columns      (),
    .current_rows         (),
    .current_paired       (),
    .delta_lf_bank0       (),
    .delta_lf_bank1       (),
    .filter_levels        (),
    .sharpness            (),
    .delta_enabled        (),
    .delta_lf_present     (),
    .delta_lf_multi       (),
    .segmentation_enabled (),
    .ref_deltas           (),
    .mode_deltas          (),
    .segment_features     ()
  );

endmodule
