// ============================================================================
// line_arbiter.sv
// Round-robin line-buffer grants, one a cycle
// ============================================================================

module line_arbiter (
  input  logic            clk,
  input  logic            reset,

  // requesters 0..3 read for engines 0..3, 4..7 write for them
  input  logic [7:0]      open,
  input  logic [7:0]      arrival,
  output logic [7:0]      grant,

  // last word of a column arrives
  output logic [7:0]      done
);

  // A grant decided in cycle t is the engine's ready in t+1 and its word is in
  // the port register in t+4, so grants of t-3 to t-1 are still open. The
  // newest two are kept here and the oldest is already in settled. Only one
  // requester is granted a cycle, so at most one word arrives a cycle and the
  // macro slot is always free for it.
  localparam int COLUMN_WORDS = broom_lf_pkg::LINE_WORDS_PER_COLUMN;

  logic [7:0][4:0]        count;
  logic [7:0][4:0]        count_next;
  logic [7:0][4:0]        settled_next;
  logic [7:0][2:0]        room;
  logic [7:0][1:0]        history;
  logic [7:0]             allowed;
  logic [2:0]             pointer;
  logic                   grant_any;
  logic [2:0]             grant_index;

  // ==========================================================================
  // Words left in the column
  // ==========================================================================

  // Words arrived, arriving and still possible never exceed the column's 27,
  // so no word can arrive for a column that has not been opened. The older
  // part of that sum is settled a cycle ahead, and room[n] holds whether it
  // leaves space for n + 1 more words, to keep the adder off the grant path.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      done[i]         = arrival[i] && count[i] == 5'(COLUMN_WORDS - 1);
      count_next[i]   = done[i] ? 5'd0 : count[i] + 5'(arrival[i]);
      settled_next[i] = count_next[i] + 5'(history[i][0]) + 5'(history[i][1]);
      allowed[i]      = open[i] && room[i][2'(arrival[i]) + 2'(history[i][0])];
    end
  end

  // ==========================================================================
  // Round robin
  // ==========================================================================

  always_comb begin
    grant_any   = 1'b0;
    grant_index = pointer;
    for (int i = 1; i <= 8; i++) begin
      logic [2:0] index;
      index = pointer + 3'(i);
      if (!grant_any && allowed[index]) begin
        grant_any   = 1'b1;
        grant_index = index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 3'd7;
      count   <= '0;
      room    <= '0;
      history <= '0;
    end else begin
      if (grant_any) begin
        pointer <= grant_index;
      end
      for (int i = 0; i < 8; i++) begin
        count[i]   <= count_next[i];
        for (int n = 0; n < 3; n++) begin
          room[i][n] <= settled_next[i] < 5'(COLUMN_WORDS - n);
        end
        history[i] <= {history[i][0], grant_any && grant_index == 3'(i)};
      end
    end
  end

  // The newest grant is the ready register under the partition.
  for (genvar i = 0; i < 8; i++) begin : g_grant
    assign grant[i] = history[i][0];
  end

endmodule
