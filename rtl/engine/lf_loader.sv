// ============================================================================
// lf_loader.sv
// Writes superblock pixels and edge parameters into a buffer
// ============================================================================

module lf_loader
  import lf_engine_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,
  input  logic                   start,
  input  logic                   active,

  // port registers
  input  logic [159:0]           pixel_data,
  input  logic                   pixel_valid,
  input  logic [63:0]            edge_data,
  input  logic                   edge_valid,

  // bank requests
  output logic                   pixel_request,
  output logic [1:0]             pixel_bank,
  output logic [7:0]             pixel_address_out,
  output logic [127:0]           pixel_write_data,
  input  logic                   pixel_grant,
  output logic                   deferred_request,
  output logic [1:0]             deferred_bank,
  output logic [7:0]             deferred_address,
  output logic [127:0]           deferred_data,
  input  logic                   deferred_grant,
  output logic                   edge_request,
  output logic [1:0]             edge_bank,
  output logic [7:0]             edge_address_out,
  output logic [127:0]           edge_write_data,
  input  logic                   edge_grant,

  // status
  output logic                   idle,
  output logic                   header_valid,
  output logic [HEADER_BITS-1:0] header,
  output logic                   pixels_done,
  output logic                   edges_done
);

  // ==========================================================================
  // Pixel beats
  // ==========================================================================

  logic [8:0]        pixel_beat;
  logic [1:0]        plane;
  logic signed [7:0] row;
  logic [2:0]        word;
  logic [8:0]        chroma_beat;

  always_comb begin
    chroma_beat = 9'd0;
    if (pixel_beat < 9'd256) begin
      plane = PLANE_LUMA;
      row   = 8'(pixel_beat[7:2]);
      word  = {pixel_beat[1:0], 1'b0};
    end else begin
      chroma_beat = (pixel_beat < 9'd320) ? pixel_beat - 9'd256 : pixel_beat - 9'd320;
      plane       = (pixel_beat < 9'd320) ? PLANE_CB : PLANE_CR;
      row         = 8'(chroma_beat[5:1]);
      word        = {1'b0, chroma_beat[0], 1'b0};
    end
  end

  // A beat is never refused: its low word has the first place in the loading role, and
  // its high word waits in a queue, landing while the next row, in another bank, is
  // written.
  logic [89:0] deferred_head;
  logic        deferred_not_empty;

  assign pixel_request     = pixel_valid;
  assign pixel_bank        = row[1:0];
  assign pixel_address_out = pixel_address(plane, row, word);
  assign pixel_write_data  = {48'd0, pixel_data[79:0]};

  lf_fifo #(
    .WIDTH        (90),
    .ADDRESS_BITS (3),
    .DEPTH        (5)
  ) u_deferred (
    .clk        (clk),
    .reset      (reset || start),
    .test_mode  (test_mode),
    .push       (pixel_valid),
    .push_data  ({row[1:0], pixel_address(plane, row, {word[2:1], 1'b1}), pixel_data[159:80]}),
    .pop        (deferred_grant),
    .pop_second (1'b0),
    .head       (deferred_head),
    .second     (),
    .not_empty  (deferred_not_empty),
    .count      ()
  );

  assign deferred_request = deferred_not_empty;
  assign deferred_bank    = deferred_head[89:88];
  assign deferred_address = deferred_head[87:80];
  assign deferred_data    = {48'd0, deferred_head[79:0]};

  always_ff @(posedge clk) begin
    if (reset || start) begin
      pixel_beat <= '0;
    end else if (pixel_valid) begin
      pixel_beat <= pixel_beat + 1'b1;
    end
  end

  assign pixels_done = (pixel_beat == 9'd384) && !deferred_not_empty;

  // ==========================================================================
  // Edge beats: the header, then pairs of beats into one word
  // ==========================================================================

  // Finished words wait in a pool of four slots and leave oldest first, each as soon as
  // its bank is not taken by a pixel word. Pixel words go first, so that the deferred
  // queue keeps pace with the rows; words of one bank can then meet in the pool.
  localparam int SLOTS = 4;

  logic [6:0]              edge_beat;
  logic [6:0]              edge_index;
  logic [5:0]              edge_word;
  logic [63:0]             edge_low;
  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0][127:0] slot_data;
  logic [SLOTS-1:0][5:0]   slot_word;
  logic [SLOTS-1:0]        slot_free;
  logic [SLOTS-1:0]        slot_pick;
  logic [SLOTS-1:0]        slot_empty;
  logic [SLOTS-1:0]        slot_fill;
  logic [3:0]              bank_taken;
  logic                    word_done;

  assign edge_index = edge_beat - 1'b1;
  assign edge_word  = edge_index[6:1];
  assign word_done  = edge_valid && (edge_beat != 7'd0) && edge_index[0];

  always_comb begin
    bank_taken = '0;
    if (pixel_valid) begin
      bank_taken[pixel_bank] = 1'b1;
    end
    if (deferred_not_empty && !(pixel_valid && (pixel_bank == deferred_bank))) begin
      bank_taken[deferred_bank] = 1'b1;
    end
    for (int k = 0; k < SLOTS; k++) begin
      slot_free[k] = slot_valid[k] && !bank_taken[slot_word[k][1:0]];
    end
    // Oldest free slot: no other free slot holds an earlier word
    for (int k = 0; k < SLOTS; k++) begin
      slot_pick[k] = slot_free[k];
      for (int j = 0; j < SLOTS; j++) begin
        if ((j != k) && slot_free[j] && (slot_word[j] < slot_word[k])) begin
          slot_pick[k] = 1'b0;
        end
      end
    end
    slot_empty = ~slot_valid;
    slot_fill  = word_done ? (slot_empty & ~(slot_empty - 1'b1)) : '0;
  end

  assign edge_request = slot_free != '0;

  always_comb begin
    edge_bank        = '0;
    edge_address_out = '0;
    edge_write_data  = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_pick[k]) begin
        edge_bank        = slot_word[k][1:0];
        edge_address_out = edge_address(slot_word[k]);
        edge_write_data  = slot_data[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      edge_beat    <= '0;
      header_valid <= 1'b0;
      slot_valid   <= '0;
    end else begin
      if (edge_valid) begin
        edge_beat <= edge_beat + 1'b1;
        if (edge_beat == 7'd0) begin
          header_valid <= 1'b1;
        end
      end
      slot_valid <= (slot_valid & ~(edge_grant ? slot_pick : '0)) | slot_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid && (edge_beat == 7'd0)) begin
      header <= edge_data[HEADER_BITS-1:0];
    end
    if (edge_valid && (edge_beat != 7'd0) && !edge_index[0]) begin
      edge_low <= edge_data;
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_fill[k]) begin
        slot_data[k] <= {edge_data, edge_low};
        slot_word[k] <= edge_word;
      end
    end
  end

  assign edges_done = (edge_beat == 7'd97) && (slot_valid == '0);
  assign idle       = (pixel_beat == '0) && (edge_beat == '0);

  // Assertions wait for a full reset
  logic assertions_armed;

  lf_assertion_arm u_assertion_arm (
    .clk   (clk),
    .reset (reset),
    .armed (assertions_armed)
  );

  // Beats come only while loading, every pixel word is taken at once, and the pool
  // has room for every edge word
  always_ff @(posedge clk) begin
    if (assertions_armed && !reset) begin
      assert (!(pixel_valid || edge_valid) || (active && !start));
      assert (!pixel_valid || pixel_grant);
      assert (!word_done || (slot_valid != '1));
    end
  end

endmodule
