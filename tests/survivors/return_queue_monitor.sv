// ============================================================================
// return_queue_monitor.sv
// Return queue of each shared edge in the top bench
// ============================================================================

// A returned beat goes to the queue's slot only when it is pushed while the
// queue holds a beat that is not sent in the same cycle. The monitor stops the
// run at such a push, and at the end prints how full the queue was, how long a
// beat waited to be sent and how long ready had been high at the first beat of
// each returned strip.
module return_queue_monitor (
  input logic       clk,
  input logic       reset,
  input logic       start,
  input logic       ready,
  input logic       push,
  input logic       pop,
  input logic [1:0] count
);

  int waited         = 0;
  int longest_wait   = 0;
  int largest_count  = 0;
  int returned_beats = 0;
  int slot_pushes    = 0;
  int ready_cycles   = 0;
  int shortest_lead  = -1;
  bit strip_pushed   = 0;
  int cycle          = 0;

  always_ff @(posedge clk) begin
    cycle        <= cycle + 1;
    ready_cycles <= (ready && !reset) ? ready_cycles + 1 : 0;

    if (reset || start) begin
      waited       <= 0;
      strip_pushed <= 0;
    end else begin
      if (push && !strip_pushed) begin
        strip_pushed <= 1;
        if (shortest_lead < 0 || ready_cycles < shortest_lead) begin
          shortest_lead <= ready_cycles;
        end
      end

      if (count != 0 && !pop) begin
        waited <= waited + 1;
        if (waited + 1 > longest_wait) begin
          longest_wait <= waited + 1;
        end
      end else begin
        waited <= 0;
      end

      if (int'(count) > largest_count) begin
        largest_count <= int'(count);
      end

      if (push) begin
        returned_beats <= returned_beats + 1;
        if (count != 0 && !(count == 1 && pop)) begin
          slot_pushes <= slot_pushes + 1;
          $display("RETURNS FAIL %m: returned beat pushed into the slot with %0d beats queued in cycle %0d",
                   count, cycle);
          $error("returned beat in the return queue's slot");
        end
      end
    end
  end

  final begin
    $display("RETURNS %m: largest count %0d, longest wait %0d cycles, ready %0d cycles ahead at least, %0d returned beats, %0d into the slot",
             largest_count, longest_wait, shortest_lead, returned_beats, slot_pushes);
  end

endmodule

bind lf_shared_edge return_queue_monitor u_return_monitor (
  .clk   (clk),
  .reset (reset),
  .start (start),
  .ready (return_ready_q),
  .push  (return_push),
  .pop   (send),
  .count (return_count)
);
