// ============================================================================
// west_steer_monitor.sv
// West steering and second-entry checks in the top bench
// ============================================================================

// The west strip writes the entry behind its head only when its head wants
// the bank of the returned strip and it holds two entries. The monitor counts
// the cycles in which both strips arrive into one buffer, the conflicts with an
// entry queued, the beats that come while one entry is queued and the steered
// writes, and prints them at the end with the largest count of the west
// arrivals.
module west_steer_monitor (
  input logic       clk,
  input logic       reset,
  input logic       conflict,
  input logic       overlap,
  input logic       steered,
  input logic       push,
  input logic [2:0] count
);

  int conflicts      = 0;
  int steered_writes = 0;
  int largest_count  = 0;
  int overlaps       = 0;
  int pushes_on_one  = 0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (conflict && count != 0) begin
        conflicts <= conflicts + 1;
      end
      if (steered) begin
        steered_writes <= steered_writes + 1;
      end
      if (int'(count) > largest_count) begin
        largest_count <= int'(count);
      end
      if (overlap && count != 0) begin
        overlaps <= overlaps + 1;
      end
      if (push && count == 1) begin
        pushes_on_one <= pushes_on_one + 1;
      end
    end
  end

  final begin
    $display("STEER %m: largest count %0d, %0d cycles in one buffer, %0d conflicts, %0d beats onto one entry, %0d steered writes",
             largest_count, overlaps, conflicts, pushes_on_one, steered_writes);
  end

endmodule

bind lf_engine west_steer_monitor u_steer_monitor (
  .clk      (core_clk),
  .reset    (reset),
  .conflict (west_conflict),
  .overlap  (request[REQUEST_RETURN_ARRIVE] && (shared_buffer == process_buffer)),
  .steered  (grant[REQUEST_WEST_ARRIVE] && west_steer),
  .push     (west_in_valid_q),
  .count    (west_count)
);

// The entry behind the head is the one that the head takes at the next pop.
// Only a steered write reads it, so the outputs show a fault in it only at a
// steer, while this check sees it at every pop from a FIFO of two or more.
module second_entry_check #(
  parameter int WIDTH        = 8,
  parameter int ADDRESS_BITS = 3
) (
  input logic                  clk,
  input logic                  reset,
  input logic                  pop,
  input logic [ADDRESS_BITS:0] count,
  input logic [WIDTH-1:0]      head,
  input logic [WIDTH-1:0]      second
);

  logic [WIDTH-1:0] second_before  = '0;
  logic             head_from_slot = 1'b0;

  always_ff @(posedge clk) begin
    second_before  <= second;
    head_from_slot <= !reset && pop && (count > 1);
    if (!reset && head_from_slot && head !== second_before) begin
      $display("SECOND FAIL %m: the head is %h, the entry behind it was %h", head, second_before);
      $error("the entry behind the head is not the next head");
    end
  end

endmodule

bind lf_fifo second_entry_check #(
  .WIDTH        (WIDTH),
  .ADDRESS_BITS (ADDRESS_BITS)
) u_second_entry_check (
  .clk    (clk),
  .reset  (reset),
  .pop    (pop),
  .count  (count),
  .head   (head),
  .second (second)
);
