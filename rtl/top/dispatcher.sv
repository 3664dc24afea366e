// ============================================================================
// dispatcher.sv
// Superblock pixels and edge parameters to the engines
// ============================================================================

module dispatcher (
  input  logic              clk,
  input  logic              reset,
  input  logic              port_enable,

  // pixel input pins
  input  logic [159:0]      pixel_in_data,
  input  logic              pixel_in_start,
  input  logic [3:0]        pixel_in_frame,
  input  logic [19:0]       pixel_in_size,
  input  logic              pixel_in_valid,
  output logic              pixel_in_ready,

  // frame starts to the mode-info path
  output logic              frame_valid,
  output logic [3:0]        frame_number,
  output logic [19:0]       frame_size,
  input  logic              frame_ready,

  // edge stream from the mode-info path
  input  logic [63:0]       edge_data,
  input  logic              edge_valid,
  output logic              edge_ready,

  // superblock headers in dispatch order, to the line buffer and collector
  output logic              header_push,
  output logic [6:0]        header_column,
  output logic [1:0]        header_engine,
  output logic              header_first_row,
  output logic              header_last_row,
  input  logic              header_space,

  // partition pins
  output logic [3:0][159:0] engine_pixel_data,
  output logic [3:0]        engine_pixel_valid,
  input  logic [3:0]        engine_pixel_ready,
  output logic [3:0][63:0]  engine_edge_data,
  output logic [3:0]        engine_edge_valid,
  input  logic [3:0]        engine_edge_ready
);

  localparam int PIXEL_LAST = broom_lf_pkg::SUPERBLOCK_BEATS - 1;
  localparam int EDGE_LAST  = broom_lf_pkg::EDGE_BEATS;

  // An engine's ready is trusted again only this many cycles after its last
  // beat, so that the copy under the partition has seen that beat arrive.
  localparam logic [2:0] SETTLE = 3'd7;

  // ==========================================================================
  // Superblock opening
  // ==========================================================================

  // Superblock n goes to engine n mod 4. It opens on that engine's registered
  // ready, and from then on both of its units stream without looking at ready.
  logic [3:0]      ready_copy;
  logic [1:0]      open_engine;
  logic            open;
  logic [3:0]      pixel_owed;
  logic [3:0]      edge_owed;
  logic [3:0][2:0] settle;
  logic [3:0]      pixel_close;
  logic [3:0]      edge_close;
  logic [3:0]      pixel_owed_next;
  logic [3:0]      sent;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_copy <= '0;
    end else begin
      ready_copy <= engine_pixel_ready & engine_edge_ready;
    end
  end

  assign open = !pixel_owed[open_engine]
             && !edge_owed[open_engine]
             && settle[open_engine] == 3'd0
             && ready_copy[open_engine];

  assign pixel_owed_next = (pixel_owed & ~pixel_close) | ({3'b000, open} << open_engine);

  always_ff @(posedge clk) begin
    if (reset) begin
      open_engine <= 2'd0;
      pixel_owed  <= '0;
      edge_owed   <= '0;
      settle      <= '0;
    end else begin
      if (open) begin
        open_engine <= open_engine + 2'd1;
      end
      pixel_owed <= pixel_owed_next;
      edge_owed  <= (edge_owed & ~edge_close) | ({3'b000, open} << open_engine);
      for (int k = 0; k < 4; k++) begin
        if (sent[k]) begin
          settle[k] <= SETTLE;
        end else if (settle[k] != 3'd0) begin
          settle[k] <= settle[k] - 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Pixel input register
  // ==========================================================================

  // Ready is a register. It is set only when a beat held in the input
  // register next cycle is sure to move on, so one register is enough.
  logic         ready_register;
  logic         take;
  logic         input_valid;
  logic         input_start;
  logic [3:0]   input_frame;
  logic [19:0]  input_size;
  logic [159:0] input_data;
  logic         forward;
  logic         input_valid_next;
  logic         input_start_next;
  logic [1:0]   pixel_engine;
  logic [1:0]   pixel_engine_next;
  logic [8:0]   pixel_beat;
  logic         pixel_last;
  logic         frame_pending;
  logic         frame_pending_next;

  assign pixel_in_ready = ready_register && port_enable;
  assign take           = pixel_in_valid && pixel_in_ready;

  // A second frame start waits until the first one's request is taken.
  assign forward = input_valid
                && pixel_owed[pixel_engine]
                && !(input_start && frame_pending);

  assign pixel_last        = pixel_beat == 9'(PIXEL_LAST);
  assign pixel_engine_next = (forward && pixel_last) ? pixel_engine + 2'd1 : pixel_engine;
  assign input_valid_next  = take || (input_valid && !forward);
  assign input_start_next  = take ? pixel_in_start : input_start;

  assign frame_pending_next = (forward && input_start) || (frame_pending && !frame_ready);

  for (genvar k = 0; k < 4; k++) begin : g_pixel_close
    assign pixel_close[k] = forward && pixel_last && pixel_engine == 2'(k);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
      input_valid    <= 1'b0;
      pixel_engine   <= 2'd0;
      pixel_beat     <= 9'd0;
      frame_pending  <= 1'b0;
    end else begin
      ready_register <= !input_valid_next
                     || (pixel_owed_next[pixel_engine_next]
                         && !(input_start_next && frame_pending_next));
      input_valid    <= input_valid_next;
      pixel_engine   <= pixel_engine_next;
      frame_pending  <= frame_pending_next;
      if (forward) begin
        pixel_beat <= pixel_last ? 9'd0 : pixel_beat + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      input_start <= pixel_in_start;
      input_frame <= pixel_in_frame;
      input_size  <= pixel_in_size;
      input_data  <= pixel_in_data;
    end
  end

  // Frame request
  always_ff @(posedge clk) begin
    if (forward && input_start) begin
      frame_number <= input_frame;
      frame_size   <= input_size;
    end
  end

  assign frame_valid = frame_pending;

  // ==========================================================================
  // Edge parameters
  // ==========================================================================

  logic [1:0] edge_engine;
  logic [6:0] edge_beat;
  logic       edge_header;
  logic       edge_last;
  logic       edge_take;

  assign edge_header = edge_beat == 7'd0;
  assign edge_last   = edge_beat == 7'(EDGE_LAST);

  // A header also needs room in the line buffer's order queue and the
  // collector's unit queue. Waiting there only leaves a gap in the unit.
  assign edge_ready = !reset
                   && edge_owed[edge_engine]
                   && (!edge_header || header_space);
  assign edge_take  = edge_valid && edge_ready;

  for (genvar k = 0; k < 4; k++) begin : g_edge_close
    assign edge_close[k] = edge_take && edge_last && edge_engine == 2'(k);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_engine <= 2'd0;
      edge_beat   <= 7'd0;
      header_push <= 1'b0;
    end else begin
      if (edge_take) begin
        edge_beat <= edge_last ? 7'd0 : edge_beat + 7'd1;
        if (edge_last) begin
          edge_engine <= edge_engine + 2'd1;
        end
      end
      header_push <= edge_take && edge_header;
    end
  end

  // Superblock order
  always_ff @(posedge clk) begin
    if (edge_take && edge_header) begin
      header_column    <= edge_data[6:0];
      header_engine    <= edge_engine;
      header_first_row <= edge_data[22];
      header_last_row  <= edge_data[23];
    end
  end

  // ==========================================================================
  // Stages under the partitions
  // ==========================================================================

  // The stage data is held inverted. The kit's flip-flops have only an
  // inverted output, so each stage then drives its neighbour with no inverter.
  logic [3:0][159:0] pixel_stage_inverted;
  logic [3:0][63:0]  edge_stage_inverted;
  logic [3:0]        pixel_send;
  logic [3:0]        edge_send;

  for (genvar k = 0; k < 4; k++) begin : g_stage
    assign pixel_send[k] = forward && pixel_engine == 2'(k);
    assign edge_send[k]  = edge_take && edge_engine == 2'(k);
    assign sent[k]       = pixel_send[k] || edge_send[k];

    always_ff @(posedge clk) begin
      if (reset) begin
        engine_pixel_valid[k] <= 1'b0;
        engine_edge_valid[k]  <= 1'b0;
      end else begin
        engine_pixel_valid[k] <= pixel_send[k];
        engine_edge_valid[k]  <= edge_send[k];
      end
    end

    always_ff @(posedge clk) begin
      if (pixel_send[k]) begin
        pixel_stage_inverted[k] <= ~input_data;
      end
      if (edge_send[k]) begin
        edge_stage_inverted[k] <= ~edge_data;
      end
    end

    assign engine_pixel_data[k] = ~pixel_stage_inverted[k];
    assign engine_edge_data[k]  = ~edge_stage_inverted[k];
  end

endmodule
