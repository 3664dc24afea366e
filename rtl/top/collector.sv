// ============================================================================
// collector.sv
// Output units from the engines in superblock order
// ============================================================================

module collector #(
  parameter int QUEUE_DEPTH = 5,
  parameter int UNIT_DEPTH  = 16
) (
  input  logic              clk,
  input  logic              reset,

  // superblock headers in dispatch order
  input  logic              header_push,
  input  logic              header_first_row,
  input  logic              header_last_row,
  output logic              space,

  // partition pins
  input  logic [3:0][159:0] engine_out_data,
  input  logic [3:0]        engine_out_start,
  input  logic [3:0][3:0]   engine_out_frame,
  input  logic [3:0]        engine_out_valid,
  output logic [3:0]        engine_out_ready,

  // output pins
  output logic [159:0]      pixel_out_data,
  output logic              pixel_out_start,
  output logic [3:0]        pixel_out_frame,
  output logic              pixel_out_valid,
  input  logic              pixel_out_ready
);

  // A go decided in cycle t is in the ready register in t+1, the engine's
  // copy in t+2 and its output register in t+3, so its beat is in the port
  // register in t+4. Go cycles t-3 to t-1 are still open.
  localparam int GO_WINDOW = 3;

  // ==========================================================================
  // Port registers under the partitions
  // ==========================================================================

  logic [3:0]        port_valid;
  logic [3:0][164:0] port_data;
  logic [3:0]        ready_register;
  logic              go_next;
  logic [1:0]        current;

  for (genvar k = 0; k < 4; k++) begin : g_port
    always_ff @(posedge clk) begin
      if (reset) begin
        port_valid[k]     <= 1'b0;
        ready_register[k] <= 1'b0;
      end else begin
        port_valid[k]     <= engine_out_valid[k];
        ready_register[k] <= go_next && current == 2'(k);
      end
    end

    // Loaded every cycle, as an enable from the partition's pin can't be gated
    always_ff @(posedge clk) begin
      port_data[k] <= {engine_out_start[k], engine_out_frame[k], engine_out_data[k]};
    end

    // The partition enters reset with the top, so its ready takes no reset
    // term: the shared reset tree would reach the partition's pin too late.
    assign engine_out_ready[k] = ready_register[k];
  end

  // ==========================================================================
  // Unit lengths
  // ==========================================================================

  logic                  unit_valid;
  logic [1:0]            unit_rows;
  logic                  unit_done;
  logic [UNIT_DEPTH-1:0] unit_filled_next;
  logic [8:0]            unit_length;

  flop_fifo #(
    .WIDTH (2),
    .DEPTH (UNIT_DEPTH)
  ) u_units (
    .clk         (clk),
    .reset       (reset),
    .write       (header_push),
    .push        (header_push),
    .push_data   ({header_first_row, header_last_row}),
    .pop         (unit_done),
    .head_valid  (unit_valid),
    .head_data   (unit_rows),
    .filled      (),
    .filled_next (unit_filled_next)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      space <= 1'b0;
    end else begin
      space <= !unit_filled_next[UNIT_DEPTH - 1];
    end
  end

  // Beats of a unit: first row 344, last row 424, otherwise 384
  always_comb begin
    case (unit_rows)
      2'b10:   unit_length = 9'd344;
      2'b01:   unit_length = 9'd424;
      default: unit_length = 9'd384;
    endcase
  end

  // ==========================================================================
  // Turn and go
  // ==========================================================================

  // Only the engine of the current unit gets ready, never for more beats than
  // its unit has left, so no beat of a later unit is ever under way. Every
  // beat that may still come has a queue slot kept for it. The queue count
  // leaves out this cycle's pop, to keep pixel_out_ready off this path. The
  // unit's length is loaded into left a cycle ahead, off the go path.
  logic                   loaded;
  logic [8:0]             left;
  logic                   arrival;
  logic [GO_WINDOW-1:0]   go_history;
  logic [3:0]             claimed;
  logic [2:0]             in_flight;
  logic [QUEUE_DEPTH-1:0] queue_filled;

  assign arrival   = |port_valid;
  assign unit_done = loaded && arrival && left == 9'd1;
  assign in_flight = 3'(arrival) + 3'(go_history[0]) + 3'(go_history[1]) + 3'(go_history[2]);

  always_comb begin
    claimed = 4'(in_flight);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      claimed = claimed + 4'(queue_filled[i]);
    end
  end

  assign go_next = loaded && !unit_done
                && 9'(in_flight) < left
                && claimed < 4'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      current    <= 2'd0;
      loaded     <= 1'b0;
      left       <= 9'd0;
      go_history <= '0;
    end else begin
      if (unit_done) begin
        current <= current + 2'd1;
        loaded  <= 1'b0;
      end else if (!loaded && unit_valid) begin
        loaded  <= 1'b1;
        left    <= unit_length;
      end else if (arrival) begin
        left    <= left - 9'd1;
      end
      go_history <= {go_history[GO_WINDOW-2:0], go_next};
    end
  end

  // ==========================================================================
  // East queue and output register
  // ==========================================================================

  logic [164:0] arrival_data;
  logic         queue_valid;
  logic [164:0] queue_data;
  logic         queue_push;
  logic         queue_pop;
  logic         advance;
  logic [163:0] output_inverted;
  logic         start_inverted;

  // Only the current engine can have a beat in its port register.
  always_comb begin
    arrival_data = '0;
    for (int k = 0; k < 4; k++) begin
      arrival_data = arrival_data | (port_data[k] & {165{port_valid[k]}});
    end
  end

  // A beat goes straight to the output register while the queue is empty.
  // Every arrival is written to the free slot, so pixel_out_ready only
  // decides whether it is kept and stays off the wide slot enables.
  assign advance    = !pixel_out_valid || pixel_out_ready;
  assign queue_pop  = queue_valid && advance;
  assign queue_push = arrival && !(advance && !queue_valid);

  flop_fifo #(
    .WIDTH (165),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .write       (arrival),
    .push        (queue_push),
    .push_data   (arrival_data),
    .pop         (queue_pop),
    .head_valid  (queue_valid),
    .head_data   (queue_data),
    .filled      (queue_filled),
    .filled_next ()
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_out_valid <= 1'b0;
    end else if (advance) begin
      pixel_out_valid <= queue_valid || arrival;
    end
  end

  // Held inverted, so the pins are driven without the kit's output inverters
  always_ff @(posedge clk) begin
    if (advance && (queue_valid || arrival)) begin
      output_inverted <= queue_valid ? ~queue_data[163:0] : ~arrival_data[163:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_inverted <= 1'b1;
    end else if (advance && (queue_valid || arrival)) begin
      start_inverted <= queue_valid ? !queue_data[164] : !arrival_data[164];
    end
  end

  assign pixel_out_start = !start_inverted;
  assign pixel_out_frame = ~output_inverted[163:160];
  assign pixel_out_data  = ~output_inverted[159:0];

endmodule
