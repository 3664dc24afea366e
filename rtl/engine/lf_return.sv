// ============================================================================
// lf_return.sv
// Stores the own strip returned by the east neighbour
// ============================================================================

module lf_return
  import lf_engine_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         active,

  // returned strip
  input  logic [79:0]  strip_head,
  input  logic         strip_not_empty,
  output logic         strip_pop,

  // bank requests
  output logic         request,
  output logic [1:0]   request_bank,
  output logic         request_write,
  output logic [7:0]   request_address,
  output logic [127:0] request_data,
  input  logic         grant,
  input  logic         read_valid,
  input  logic [127:0] read_data,

  output logic         done
);

  typedef enum logic [1:0] {
    READ,
    COLLECT,
    WRITE
  } state_t;

  state_t           state;
  logic [6:0]       beat;
  logic             part;
  logic [1:0]       returned;
  logic [1:0][79:0] word;

  logic              chroma;
  logic [1:0]        plane;
  logic signed [7:0] row;

  assign chroma = beat >= 7'd64;
  assign plane  = !chroma ? PLANE_LUMA : (beat < 7'd80) ? PLANE_CB : PLANE_CR;
  assign row    = chroma ? 8'({beat[3:0], part}) : 8'(beat[5:0]);

  // Luma beats replace word 7; chroma beats replace the upper half of word 3 in two rows
  logic pending;

  assign pending         = active && !start && strip_not_empty && (beat != 7'd96);
  assign request         = pending && ((state == WRITE) || (chroma && (state == READ)));
  assign request_write   = (state == WRITE);
  assign request_bank    = row[1:0];
  assign request_address = pixel_address(plane, row, chroma ? 3'd3 : 3'd7);
  assign request_data    = !chroma ? {48'd0, strip_head}
                         : {48'd0, part ? strip_head[79:40] : strip_head[39:0], word[part][39:0]};
  assign strip_pop       = grant && (state == WRITE) && (!chroma || part);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      state    <= READ;
      beat     <= '0;
      part     <= 1'b0;
      returned <= '0;
    end else begin
      case (state)
        READ: begin
          if (pending && !chroma) begin
            state <= WRITE;
          end else if (grant) begin
            part <= !part;
            if (part) begin
              state <= COLLECT;
            end
          end
        end
        COLLECT: begin
          if (returned == 2'd2) begin
            state    <= WRITE;
            returned <= '0;
          end
        end
        WRITE: begin
          if (grant) begin
            part <= !part;
            if (!chroma || part) begin
              state <= READ;
              part  <= 1'b0;
              beat  <= beat + 1'b1;
            end
          end
        end
        default: state <= READ;
      endcase
      if (read_valid) begin
        returned <= returned + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      word[returned[0]] <= read_data[79:0];
    end
  end

  assign done = beat == 7'd96;

endmodule
