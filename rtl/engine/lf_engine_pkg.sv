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

  // Bank requesters, highest priority first. The vertical pass's writebacks take the
  // first place only when their queue is nearly full, so its reads go first.
  localparam int REQUEST_V_WRITE     = 0;
  localparam int REQUEST_RETURN      = 1;
  localparam int REQUEST_SHARED      = 2;
  localparam int REQUEST_LINE_IN     = 3;
  localparam int REQUEST_PIXEL       = 4;
  localparam int REQUEST_DEFERRED    = 5;
  localparam int REQUEST_EDGE        = 6;
  localparam int REQUEST_V_READ      = 7;
  localparam int REQUEST_V_WRITE_LATE = 8;
  localparam int REQUEST_H_WRITE     = 9;
  localparam int REQUEST_SHARED_READ = 10;
  localparam int REQUEST_H_EDGE      = 11;
  localparam int REQUEST_SENDER      = 12;
  localparam int REQUEST_OUTPUT      = 13;
  localparam int REQUEST_OUTPUT_ODD  = 14;
  localparam int REQUEST_LINE_OUT    = 15;
  localparam int REQUESTERS          = 16;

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

  // Edge words: word w of the 48 lies in bank w mod 4
  function automatic logic [7:0] edge_address(input logic [5:0] index);
    return 8'd224 + {4'd0, index[5:2]};
  endfunction

endpackage
