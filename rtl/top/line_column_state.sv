// ============================================================================
// line_column_state.sv
// Line-buffer full/empty bits and superblock order queue
// ============================================================================

module line_column_state #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic       clk,
  input  logic       reset,

  // superblock headers in dispatch order
  input  logic       header_push,
  input  logic [6:0] header_column,
  input  logic [1:0] header_engine,
  input  logic       header_first_row,
  input  logic       header_last_row,
  output logic       space,

  // requesters 0..3 read for engines 0..3, 4..7 write for them
  output logic [7:0] open,

  // last word of a column arrives
  input  logic [7:0] done,
  input  logic [6:0] done_column
);

  logic [119:0]           full;
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [6:0]             entry_column [QUEUE_DEPTH];
  logic [1:0]             entry_engine [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_read;
  logic [QUEUE_DEPTH-1:0] entry_write;
  logic [QUEUE_DEPTH-1:0] pending;
  logic                   update_valid;
  logic [2:0]             update_index;
  logic [6:0]             update_column;

  assign pending = entry_valid & (entry_read | entry_write);

  // ==========================================================================
  // Open scan
  // ==========================================================================

  // A requester's column is open when its oldest superblock still owing that
  // access is also the oldest superblock owing the column anything, and the
  // full/empty bit agrees. One requester is examined a cycle in three stages,
  // so every open bit is renewed within eleven cycles.
  //
  // A result is dropped if the queue moved while it was under way, or if it
  // was finished on the state just before an update. The open bit of a
  // finished column is cleared by its last word directly.
  logic [2:0]             scan_index;
  logic [QUEUE_DEPTH-1:0] match;
  logic [QUEUE_DEPTH-1:0] first;
  logic [QUEUE_DEPTH-1:0] ahead;
  logic                   scan_found;
  logic [1:0]             stage_valid;
  logic [1:0][2:0]        stage_index;
  logic [1:0]             stage_found;
  logic [1:0][QUEUE_DEPTH-1:0] stage_ahead;
  logic [QUEUE_DEPTH-1:0] stage_first;
  logic [6:0]             pick_column;
  logic                   pick_read_left;
  logic [6:0]             stage_column;
  logic                   stage_read_left;
  logic [1:0]             shifted;
  logic                   blocked;
  logic                   stage_full;
  logic                   stage_open;

  // Stage 1: the requester's oldest superblock
  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      match[j] = entry_valid[j]
              && entry_engine[j] == scan_index[1:0]
              && (scan_index[2] ? entry_write[j] : entry_read[j]);
      first[j] = match[j] && !seen;
      seen     = seen || match[j];
      ahead[j] = !seen;
    end
    scan_found = seen;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_index  <= 3'd0;
      stage_valid <= '0;
    end else begin
      scan_index  <= scan_index + 3'd1;
      stage_valid <= {stage_valid[0], 1'b1};
    end
  end

  // Stage 2: its column
  always_comb begin
    pick_column    = '0;
    pick_read_left = 1'b0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      pick_column    = pick_column | (entry_column[j] & {7{stage_first[j]}});
      pick_read_left = pick_read_left | (entry_read[j] && stage_first[j]);
    end
  end

  always_ff @(posedge clk) begin
    stage_index     <= {stage_index[0], scan_index};
    stage_found     <= {stage_found[0], scan_found};
    stage_ahead     <= {stage_ahead[0], ahead};
    stage_first     <= first;
    stage_column    <= pick_column;
    stage_read_left <= pick_read_left;
  end

  // Stage 3: older claims on the same column and the full/empty bit
  always_comb begin
    blocked = 1'b0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      blocked = blocked || (stage_ahead[1][j] && pending[j] && entry_column[j] == stage_column);
    end
  end

  assign stage_full = (stage_column < 7'd120) && full[stage_column];
  assign stage_open = stage_found[1] && !blocked
                   && (stage_index[1][2] ? !stage_full && !stage_read_left : stage_full);

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (done[i]) begin
          open[i] <= 1'b0;
        end else if (stage_valid[1] && stage_index[1] == 3'(i) && shifted == 2'b00 && !update_valid) begin
          open[i] <= stage_open;
        end
      end
    end
  end

  // ==========================================================================
  // Updates
  // ==========================================================================

  // Registered for timing. The scan above drops what it read in between.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= |done;
    end
  end

  always_ff @(posedge clk) begin
    if (|done) begin
      update_column <= done_column;
      for (int i = 0; i < 8; i++) begin
        if (done[i]) begin
          update_index <= 3'(i);
        end
      end
    end
  end

  // Full/empty bits: the last word written fills, the last word read empties
  always_ff @(posedge clk) begin
    if (reset) begin
      full <= '0;
    end else if (update_valid && update_column < 7'd120) begin
      full[update_column] <= update_index[2];
    end
  end

  // ==========================================================================
  // Order queue
  // ==========================================================================

  logic                   push;
  logic [QUEUE_DEPTH-1:0] update_hit;
  logic [QUEUE_DEPTH-1:0] read_left;
  logic [QUEUE_DEPTH-1:0] write_left;
  logic                   head_done;
  logic [QUEUE_DEPTH-1:0] kept;
  logic [QUEUE_DEPTH-1:0] valid_next;

  // A superblock that neither reads nor writes the line buffer takes no entry.
  assign push = header_push && !(header_first_row && header_last_row);

  // The finished access belongs to the requester's oldest superblock owing it.
  always_comb begin
    logic seen;

    seen       = 1'b0;
    update_hit = '0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (!seen && entry_valid[j] && entry_engine[j] == update_index[1:0]
          && (update_index[2] ? entry_write[j] : entry_read[j])) begin
        seen          = 1'b1;
        update_hit[j] = update_valid;
      end
    end
  end

  assign read_left  = entry_read & ~(update_hit & {QUEUE_DEPTH{!update_index[2]}});
  assign write_left = entry_write & ~(update_hit & {QUEUE_DEPTH{update_index[2]}});

  // Retire from the head, append at the tail
  assign head_done  = entry_valid[0] && !entry_read[0] && !entry_write[0];
  assign kept       = head_done ? (entry_valid >> 1) : entry_valid;
  assign valid_next = push ? {kept[QUEUE_DEPTH-2:0], 1'b1} : kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      space       <= 1'b0;
      shifted     <= '0;
    end else begin
      entry_valid <= valid_next;
      space       <= !valid_next[QUEUE_DEPTH-1];
      shifted     <= {shifted[0], head_done};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (push && !kept[j] && (j == 0 || kept[(j == 0) ? 0 : j - 1])) begin
        entry_column[j] <= header_column;
        entry_engine[j] <= header_engine;
        entry_read[j]   <= !header_first_row;
        entry_write[j]  <= !header_last_row;
      end else if (head_done) begin
        if (j < QUEUE_DEPTH - 1) begin
          entry_column[j] <= entry_column[(j < QUEUE_DEPTH - 1) ? j + 1 : j];
          entry_engine[j] <= entry_engine[(j < QUEUE_DEPTH - 1) ? j + 1 : j];
          entry_read[j]   <= read_left[(j < QUEUE_DEPTH - 1) ? j + 1 : j];
          entry_write[j]  <= write_left[(j < QUEUE_DEPTH - 1) ? j + 1 : j];
        end
      end else begin
        entry_read[j]  <= read_left[j];
        entry_write[j] <= write_left[j];
      end
    end
  end

endmodule
