// ============================================================================
// flop_fifo.sv
// Circular FIFO in flops with thermometer occupancy
// ============================================================================

module flop_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             write,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [DEPTH-1:0] filled,
  output logic [DEPTH-1:0] filled_next
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]        slot [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0]        kept;

  // Occupancy
  // filled[i] is set while at least i+1 words are held.
  assign kept        = pop ? (filled >> 1) : filled;
  assign filled_next = push ? {kept[DEPTH-2:0], 1'b1} : kept;
  assign head_valid  = filled[0];
  assign head_data   = slot[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      filled        <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      filled <= filled_next;
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // Slots
  // write loads the free slot at the write pointer and push keeps it. A slot
  // written without a push is still free, so write may come early and from
  // fewer terms than push.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_pointer == POINTER_BITS'(i)) begin
        slot[i] <= push_data;
      end
    end
  end

endmodule
