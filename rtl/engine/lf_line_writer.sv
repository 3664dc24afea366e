// ============================================================================
// lf_line_writer.sv
// Writes a superblock's bottom rows to the line buffer
// ============================================================================

module lf_line_writer
  import lf_engine_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         active,
  input  logic [6:0]   column,

  // line-buffer write port
  output logic [6:0]   write_column,
  output logic [4:0]   write_word,
  output logic [239:0] write_data,
  output logic         write_valid,
  input  logic         write_ready_q,

  // bank reads
  output logic         request,
  output logic [1:0]   request_bank,
  output logic [7:0]   request_address,
  input  logic         grant,
  input  logic         read_valid,
  input  logic [127:0] read_data,

  output logic         done
);

  typedef enum logic [1:0] {
    READ,
    COLLECT,
    SEND
  } state_t;

  state_t        state;
  logic [4:0]    word;
  logic [1:0]    issued;
  logic [1:0]    returned;

  logic [1:0]        plane;
  logic signed [7:0] row;
  logic [2:0]        pixel_word;
  logic [1:0]        parts;

  lf_line_walk #(
    .LUMA_FIRST   (8'sd57),
    .CHROMA_FIRST (8'sd29)
  ) u_walk (
    .clk     (clk),
    .restart (reset || start),
    .step    (grant),
    .plane   (plane),
    .row     (row),
    .word    (pixel_word)
  );

  assign parts = (word == 5'd26) ? 2'd2 : 2'd3;

  assign request         = active && !start && (state == READ) && (word != 5'd27);
  assign request_bank    = row[1:0];
  assign request_address = pixel_address(plane, row, pixel_word);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      state    <= READ;
      word     <= '0;
      issued   <= '0;
      returned <= '0;
    end else begin
      case (state)
        READ: begin
          if (grant) begin
            issued <= issued + 1'b1;
            if (issued == parts - 1'b1) begin
              state <= COLLECT;
            end
          end
        end
        COLLECT: begin
          if (returned == parts) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (write_ready_q) begin
            state    <= READ;
            issued   <= '0;
            returned <= '0;
            word     <= word + 1'b1;
          end
        end
        default: state <= READ;
      endcase
      if (read_valid) begin
        returned <= returned + 1'b1;
      end
    end
  end

  // The port register collects the word; it is only read in the cycle after the launch.
  // It is held inverted, so the kit's flops, which have only an inverted output, drive
  // the pins with no inverter.
  logic [239:0] write_data_inverted;

  always_ff @(posedge clk) begin
    if ((state == READ) && (issued == 2'd0)) begin
      write_data_inverted <= '1;
    end else if (read_valid) begin
      for (int part = 0; part < 3; part++) begin
        if (returned == 2'(part)) begin
          write_data_inverted[80*part +: 80] <= ~read_data[79:0];
        end
      end
    end
  end

  assign write_data = ~write_data_inverted;

  // Port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= (state == SEND) && write_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == SEND) && write_ready_q) begin
      write_column <= column;
      write_word   <= word;
    end
  end

  assign done = word == 5'd27;

endmodule
