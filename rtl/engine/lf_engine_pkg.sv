// ============================================================================
// lf_engine_pkg.sv
// Buffer layout and requester numbers of the engine
// ============================================================================

package lf_engine_pkg;

  // Planes
  localparam logic [1:0] PLANE_LUMA = 2'd0;
  localparam logic [1:0] PLANE_CB   = 2'd1;
  localparam logic [1:0] PLANE_CR   = 2'd2;

  // Transpose buffer rows: 7 luma rows above and 64 own rows, or 3 + 32 rows of each
  // chroma plane (Cb from row 0, Cr from row 36)
  localparam int TRANSPOSE_ROWS = 71;

  // Bank requesters, highest priority first within their role. The two arrival writers
  // come before every role, because strips arrive with no back-pressure. The vertical
  // pass's writebacks take the first place of the processing role only when their queue
  // is nearly full, so its reads go first.
  localparam int REQUEST_WEST_ARRIVE   = 0;
  localparam int REQUEST_RETURN_ARRIVE = 1;
  localparam int REQUEST_V_WRITE       = 2;
  localparam int REQUEST_RETURN        = 3;
  localparam int REQUEST_SHARED        = 4;
  localparam int REQUEST_PIXEL         = 5;
  localparam int REQUEST_DEFERRED      = 6;
  localparam int REQUEST_EDGE          = 7;
  localparam int REQUEST_LINE_IN       = 8;
  localparam int REQUEST_V_READ        = 9;
  localparam int REQUEST_V_WRITE_LATE  = 10;
  localparam int REQUEST_H_WRITE       = 11;
  localparam int REQUEST_SHARED_READ   = 12;
  localparam int REQUEST_H_EDGE        = 13;
  localparam int REQUEST_SENDER        = 14;
  localparam int REQUEST_OUTPUT        = 15;
  localparam int REQUEST_OUTPUT_ODD    = 16;
  localparam int REQUEST_LINE_OUT      = 17;
  localparam int REQUESTERS            = 18;

  // Buffer roles of the requesters
  localparam logic [1:0] ROLE_PROCESS = 2'd0;
  localparam logic [1:0] ROLE_LOAD    = 2'd1;
  localparam logic [1:0] ROLE_DRAIN   = 2'd2;
  localparam logic [1:0] ROLE_FREE    = 2'd3;

  // Header fields of the edge stream
  localparam int HEADER_BITS = 34;

  // Word address of pixel word `word` of a row; rows above the superblock are negative.
  // Luma rows 0..63 take addresses 0..127, Cb 128..159, Cr 160..191, the rows above
  // 192..215. The bank is the row modulo 4.
  function automatic logic [7:0] pixel_address(input logic [1:0] plane,
                                               input logic signed [7:0] row,
                                               input logic [2:0] word);
    logic [7:0] address;
    if (plane == PLANE_LUMA) begin
      if (row[7]) begin
        address = 8'd192 + {4'd0, row[2], word};
      end else begin
        address = {1'b0, row[5:2], word};
      end
    end else begin
      if (row[7]) begin
        address = (plane == PLANE_CB) ? 8'd208 : 8'd212;
        address = address + {6'd0, word[1:0]};
      end else begin
        address = (plane == PLANE_CB) ? 8'd128 : 8'd160;
        address = address + {3'd0, row[4:2], word[1:0]};
      end
    end
    return address;
  endfunction

  // Strip words. Beat i of the west neighbour's strip is parked in bank i mod 4 at
  // 216 + i/4.
  function automatic logic [7:0] strip_address(input logic [6:0] beat);
    return 8'd216 + {3'd0, beat[6:2]};
  endfunction

  // Returned chroma beats wait in the words that no row uses: beat j (0..31 over both
  // planes) goes to bank 0 at 192..199 or 208..215 when j is even, and to bank m mod 4
  // at 252 + m/4, m = j/2, when j is odd.
  function automatic logic [1:0] park_bank(input logic [4:0] beat);
    return beat[0] ? beat[2:1] : 2'd0;
  endfunction

  function automatic logic [7:0] park_address(input logic [4:0] beat);
    return beat[0] ? 8'd252 + {6'd0, beat[4:3]} : {3'b110, beat[4], 1'b0, beat[3:1]};
  endfunction

  // Edge words: word w of the 48 lies in bank w mod 4
  function automatic logic [7:0] edge_address(input logic [5:0] index);
    return 8'd240 + {4'd0, index[5:2]};
  endfunction

endpackage
