// ============================================================================
// lf_fifo.sv
// Flop FIFO with a registered head
// The entry behind the head can be taken out first, for a writer that steers
// round a bank conflict.
// ============================================================================

module lf_fifo #(
  parameter int WIDTH        = 8,
  parameter int ADDRESS_BITS = 3,
  parameter int DEPTH        = 1 << ADDRESS_BITS
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  input  logic                  pop_second,
  output logic [WIDTH-1:0]      head,
  output logic [WIDTH-1:0]      second,
  output logic                  not_empty,
  output logic [ADDRESS_BITS:0] count
);

  // The oldest entry sits in the head register, so readers see a flop; the others wait
  // in DEPTH-1 slots behind it.
  localparam int SLOTS = (DEPTH > 1) ? DEPTH - 1 : 1;

  logic [ADDRESS_BITS:0] count_next;
  logic                  to_head;
  logic                  to_slot;
  logic                  from_slot;

  // pop_second takes the first slot's entry and leaves the head in place
  assign count_next = count + {{ADDRESS_BITS{1'b0}}, push} - {{ADDRESS_BITS{1'b0}}, pop || pop_second};
  assign to_head    = push && ((count == '0) || ((count == 1) && pop));
  assign to_slot    = push && !to_head;
  assign from_slot  = (pop && (count > 1)) || pop_second;

  // Count
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Slots
  logic [SLOTS-1:0][WIDTH-1:0] slots;
  logic [ADDRESS_BITS-1:0]     read_pointer;
  logic [ADDRESS_BITS-1:0]     write_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (to_slot) begin
        write_pointer <= (write_pointer == ADDRESS_BITS'(SLOTS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_slot) begin
        read_pointer <= (read_pointer == ADDRESS_BITS'(SLOTS - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // Assertions wait for a full reset
  logic assertions_armed;

  lf_assertion_arm u_assertion_arm (
    .clk   (clk),
    .reset (reset),
    .armed (assertions_armed)
  );

  // One clock gate a slot in place of a hold multiplexer a bit
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic             slot_enable;
    logic             slot_clk;
    logic [WIDTH-1:0] slot;

    assign slot_enable = (to_slot && (write_pointer == ADDRESS_BITS'(k))) || reset;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= push_data;
    end

    // A slot takes data only in a cycle that pushes into it. A slot enabled in another
    // cycle holds no entry unless the FIFO is full, so the outputs may never show it;
    // this check sees such an enable in any cycle.
    always_ff @(posedge clk) begin
      if (assertions_armed && !reset) begin
        assert (!slot_enable || (push && !to_head && (write_pointer == ADDRESS_BITS'(k))));
      end
    end

    assign slots[k] = slot;
  end

  // Head
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (to_head || (from_slot && !pop_second) || reset),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= to_head ? push_data : slots[read_pointer];
  end

  assign second = slots[read_pointer];

  // No push into a full FIFO, and the second entry taken only from behind a head
  always_ff @(posedge clk) begin
    if (assertions_armed && !reset) begin
      assert (!push || pop || pop_second || (int'(count) < DEPTH));
      assert (!pop_second || (!pop && (count > 1)));
    end
  end

  assign not_empty = count != '0;

endmodule
