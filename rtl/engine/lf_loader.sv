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

  // pixel and edge FIFOs
  input  logic [159:0]           pixel_head,
  input  logic                   pixel_not_empty,
  output logic                   pixel_pop,
  input  logic [63:0]            edge_head,
  input  logic                   edge_not_empty,
  output logic                   edge_pop,

  // bank requests
  output logic                   pixel_request,
  output logic [1:0]             pixel_bank,
  output logic [7:0]             pixel_address_out,
  output logic [127:0]           pixel_data,
  input  logic                   pixel_grant,
  output logic                   deferred_request,
  output logic [1:0]             deferred_bank,
  output logic [7:0]             deferred_address,
  output logic [127:0]           deferred_data,
  input  logic                   deferred_grant,
  output logic                   edge_request,
  output logic [1:0]             edge_bank,
  output logic [7:0]             edge_address_out,
  output logic [127:0]           edge_data,
  input  logic                   edge_grant,

  // status
  output logic                   header_valid,
  output logic [HEADER_BITS-1:0] header,
  output logic                   pixels_done,
  output logic                   edges_done
);

  logic [8:0]  pixel_beat;

  logic [6:0]  edge_beat;
  logic [63:0] edge_low;

  // Pixel beats, two words each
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

  // The low word is written at once; the high word waits in a queue and lands while the
  // next row, in another bank, is written. That takes a beat every cycle.
  logic [89:0] deferred_head;
  logic        deferred_not_empty;
  logic        deferred_room;
  logic        take;

  assign pixel_request     = active && !start && (pixel_beat != 9'd384) && pixel_not_empty && deferred_room;
  assign pixel_bank        = row[1:0];
  assign pixel_address_out = pixel_address(plane, row, {word[2:1], 1'b0});
  assign pixel_data        = {48'd0, pixel_head[79:0]};
  assign take              = pixel_grant;
  assign pixel_pop         = take;

  lf_fifo #(
    .WIDTH        (90),
    .ADDRESS_BITS (3),
    .DEPTH        (6),
    .STOP         (2)
  ) u_deferred (
    .clk       (clk),
    .reset     (reset || start),
    .test_mode (test_mode),
    .push      (take),
    .push_data ({row[1:0], pixel_address(plane, row, {word[2:1], 1'b1}), pixel_head[159:80]}),
    .pop       (deferred_grant),
    .head      (deferred_head),
    .not_empty (deferred_not_empty),
    .count     (),
    .room      (deferred_room)
  );

  assign deferred_request = deferred_not_empty && !start;
  assign deferred_bank    = deferred_head[89:88];
  assign deferred_address = deferred_head[87:80];
  assign deferred_data    = {48'd0, deferred_head[79:0]};

  always_ff @(posedge clk) begin
    if (reset || start) begin
      pixel_beat <= '0;
    end else if (take) begin
      pixel_beat <= pixel_beat + 1'b1;
    end
  end

  assign pixels_done = (pixel_beat == 9'd384) && !deferred_not_empty;

  // Edge beats: header, then pairs of beats into one word
  logic [6:0] edge_index;
  logic [5:0] edge_word;

  assign edge_index       = edge_beat - 1'b1;
  assign edge_word        = edge_index[6:1];
  assign edge_request     = active && !start && !edges_done && edge_not_empty && (edge_beat != 7'd0) && edge_index[0];
  assign edge_bank        = edge_word[1:0];
  assign edge_address_out = edge_address(edge_word);
  assign edge_data        = {edge_head, edge_low};
  assign edge_pop         = edge_grant
                         || (active && !start && !edges_done && edge_not_empty && ((edge_beat == 7'd0) || !edge_index[0]));

  always_ff @(posedge clk) begin
    if (reset || start) begin
      edge_beat    <= '0;
      header_valid <= 1'b0;
    end else if (edge_pop) begin
      edge_beat <= edge_beat + 1'b1;
      if (edge_beat == 7'd0) begin
        header_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (edge_pop && (edge_beat == 7'd0)) begin
      header <= edge_head[HEADER_BITS-1:0];
    end
    if (edge_pop && (edge_beat != 7'd0) && !edge_index[0]) begin
      edge_low <= edge_head;
    end
  end

  assign edges_done = edge_beat == 7'd97;

endmodule
