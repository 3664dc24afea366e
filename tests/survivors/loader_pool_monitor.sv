// ============================================================================
// loader_pool_monitor.sv
// Edge-word pool of each loader in the top bench
// ============================================================================

// A word goes to pool slot 1 or later only while the oldest word still waits
// for its bank. The monitor stops the run if such a word carries any level,
// and at the end prints how long a word waited and how closely two words
// with levels followed each other.
module loader_pool_monitor (
  input logic         clk,
  input logic         reset,
  input logic         start,
  input logic [3:0]   slot_valid,
  input logic [3:0]   slot_fill,
  input logic [3:0]   slot_leave,
  input logic         word_done,
  input logic [127:0] word
);

  int waited           = 0;
  int longest_wait     = 0;
  int since_levels     = -1;
  int shortest_gap     = -1;
  int level_words      = 0;
  int later_slot_words = 0;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      waited       <= 0;
      since_levels <= -1;
    end else begin
      if (slot_valid[0] && !slot_leave[0]) begin
        waited <= waited + 1;
        if (waited + 1 > longest_wait) begin
          longest_wait <= waited + 1;
        end
      end else begin
        waited <= 0;
      end

      if (since_levels >= 0) begin
        since_levels <= since_levels + 1;
      end
      if (word_done && word != '0) begin
        level_words <= level_words + 1;
        if (since_levels >= 0 && (shortest_gap < 0 || since_levels + 1 < shortest_gap)) begin
          shortest_gap <= since_levels + 1;
        end
        since_levels <= 0;
      end

      if (slot_fill[3:1] != '0) begin
        later_slot_words <= later_slot_words + 1;
        if (word != '0) begin
          $display("POOL FAIL %m: edge word with levels %032h waits in slot %0d", word,
                   slot_fill[1] ? 1 : slot_fill[2] ? 2 : 3);
          $error("edge word with levels in a later pool slot");
        end
      end
    end
  end

  final begin
    $display("POOL %m: longest wait %0d cycles, shortest gap between words with levels %0d cycles, %0d such words, %0d words in later slots",
             longest_wait, shortest_gap, level_words, later_slot_words);
  end

endmodule

bind lf_loader loader_pool_monitor u_pool_monitor (
  .clk        (clk),
  .reset      (reset),
  .start      (start),
  .slot_valid (slot_valid),
  .slot_fill  (slot_fill),
  .slot_leave (edge_grant ? slot_pick : 4'd0),
  .word_done  (word_done),
  .word       ({edge_data, edge_low})
);
