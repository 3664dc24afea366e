// ============================================================================
// lf_engine_tb.sv
// Four engines in a ring against model output units
// ============================================================================

`timescale 1ns/1ps

module lf_engine_tb #(
  parameter int TRANSPOSE_COLUMNS = 8
);

  localparam int ENGINES      = 4;
  localparam int MAX_SB       = 64;
  localparam int MAX_OUT      = MAX_SB * 424;
  localparam int LINE_LATENCY = 4;

  // ==========================================================================
  // Clock, reset, vectors
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;
  always #0.5 clk = !clk;

  logic [159:0] pixels   [MAX_SB * 384];
  logic [63:0]  edges    [MAX_SB * 97];
  logic [167:0] expected [MAX_OUT];
  logic [31:0]  counts   [2];
  string        folder;
  int           superblocks;
  int           total_out;
  int           stall;
  int           cycle;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/engine/vectors/off";
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/pixels.hex"}, pixels);
    $readmemh({folder, "/edges.hex"}, edges);
    $readmemh({folder, "/units.hex"}, expected);
    superblocks = int'(counts[0]);
    total_out   = int'(counts[1]);
    $display("vectors %s: %0d superblocks, %0d output beats", folder, superblocks, total_out);
  end

  initial begin
    for (int c = 0; c < 120; c++) begin
      reader_head[c] = 0;
      reader_tail[c] = 0;
      writer_head[c] = 0;
      writer_tail[c] = 0;
    end
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
  end

  always_ff @(posedge clk) begin
    cycle <= rst_n ? cycle + 1 : 0;
  end

  // ==========================================================================
  // Engines
  // ==========================================================================

  logic [ENGINES-1:0][159:0] pixel_in_data;
  logic [ENGINES-1:0]        pixel_in_valid;
  logic [ENGINES-1:0]        pixel_in_ready;
  logic [ENGINES-1:0][63:0]  edge_in_data;
  logic [ENGINES-1:0]        edge_in_valid;
  logic [ENGINES-1:0]        edge_in_ready;
  logic [ENGINES-1:0][159:0] pixel_out_data;
  logic [ENGINES-1:0]        pixel_out_start;
  logic [ENGINES-1:0]        pixel_out_last;
  logic [ENGINES-1:0][3:0]   pixel_out_frame;
  logic [ENGINES-1:0]        pixel_out_valid;
  logic [ENGINES-1:0]        pixel_out_ready;
  logic [ENGINES-1:0][6:0]   line_request_column;
  logic [ENGINES-1:0][4:0]   line_request_word;
  logic [ENGINES-1:0]        line_request_valid;
  logic [ENGINES-1:0]        line_request_ready;
  logic [ENGINES-1:0][239:0] line_data_data;
  logic [ENGINES-1:0]        line_data_valid;
  logic [ENGINES-1:0][6:0]   line_write_column;
  logic [ENGINES-1:0][4:0]   line_write_word;
  logic [ENGINES-1:0][239:0] line_write_data;
  logic [ENGINES-1:0]        line_write_valid;
  logic [ENGINES-1:0]        line_write_ready;
  logic [ENGINES-1:0][79:0]  east_out_data;
  logic [ENGINES-1:0]        east_out_valid;
  logic [ENGINES-1:0]        east_out_ready;
  logic [ENGINES-1:0][79:0]  west_out_data;
  logic [ENGINES-1:0]        west_out_valid;
  logic [ENGINES-1:0]        west_out_ready;
  logic [ENGINES-1:0]        west_in_ready;
  logic [ENGINES-1:0]        east_in_ready;

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    localparam int WEST = (k + ENGINES - 1) % ENGINES;
    localparam int EAST = (k + 1) % ENGINES;

    lf_engine #(
      .TRANSPOSE_COLUMNS (TRANSPOSE_COLUMNS)
    ) u_engine (
      .core_clk             (clk),
      .core_rst_n           (rst_n),
      .scan_enable          (1'b0),
      .test_mode            (1'b0),
      .scan_in              ('0),
      .scan_out             (),
      .pixel_in_data        (pixel_in_data[k]),
      .pixel_in_valid       (pixel_in_valid[k]),
      .pixel_in_ready       (pixel_in_ready[k]),
      .edge_in_data         (edge_in_data[k]),
      .edge_in_valid        (edge_in_valid[k]),
      .edge_in_ready        (edge_in_ready[k]),
      .pixel_out_data       (pixel_out_data[k]),
      .pixel_out_start      (pixel_out_start[k]),
      .pixel_out_last       (pixel_out_last[k]),
      .pixel_out_frame      (pixel_out_frame[k]),
      .pixel_out_valid      (pixel_out_valid[k]),
      .pixel_out_ready      (pixel_out_ready[k]),
      .line_request_column  (line_request_column[k]),
      .line_request_word    (line_request_word[k]),
      .line_request_valid   (line_request_valid[k]),
      .line_request_ready   (line_request_ready[k]),
      .line_data_data       (line_data_data[k]),
      .line_data_valid      (line_data_valid[k]),
      .line_write_column    (line_write_column[k]),
      .line_write_word      (line_write_word[k]),
      .line_write_data      (line_write_data[k]),
      .line_write_valid     (line_write_valid[k]),
      .line_write_ready     (line_write_ready[k]),
      .strip_west_in_data   (east_out_data[WEST]),
      .strip_west_in_valid  (east_out_valid[WEST]),
      .strip_west_in_ready  (west_in_ready[k]),
      .strip_west_out_data  (west_out_data[k]),
      .strip_west_out_valid (west_out_valid[k]),
      .strip_west_out_ready (east_in_ready[WEST]),
      .strip_east_out_data  (east_out_data[k]),
      .strip_east_out_valid (east_out_valid[k]),
      .strip_east_out_ready (west_in_ready[EAST]),
      .strip_east_in_data   (west_out_data[EAST]),
      .strip_east_in_valid  (west_out_valid[EAST]),
      .strip_east_in_ready  (east_in_ready[k])
    );
  end

  // ==========================================================================
  // Dispatcher: one register stage each way under the partition. A superblock opens on
  // the engine's registered ready, and both its units then go without looking at ready.
  // ==========================================================================

  // The dispatcher also lists, per line-buffer column, the engines that will read and
  // write it, in superblock order (used by the line buffer below).
  int                 column_readers [120][8];
  int                 reader_head    [120];
  int                 reader_tail    [120];
  int                 column_writers [120][8];
  int                 writer_head    [120];
  int                 writer_tail    [120];
  logic [ENGINES-1:0] pixel_ready_1;
  logic [ENGINES-1:0] edge_ready_1;
  logic [ENGINES-1:0] pixel_launch_valid;
  logic [159:0]       pixel_launch_data;
  logic [ENGINES-1:0] edge_launch_valid;
  logic [63:0]        edge_launch_data;
  int                 pixel_beat;
  int                 edge_beat;
  int                 pixel_target;
  int                 edge_target;
  logic               pixel_go;
  logic               edge_go;
  logic               unit_open;
  int                 unit_index;

  always_comb begin
    pixel_target = (pixel_beat / 384) % ENGINES;
    edge_target  = (edge_beat / 97) % ENGINES;
    pixel_go     = rst_n && unit_open && (pixel_beat < (unit_index + 1) * 384);
    edge_go      = rst_n && unit_open && (edge_beat < (unit_index + 1) * 97);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_open  <= 1'b0;
      unit_index <= 0;
    end else if (!unit_open) begin
      if ((unit_index < superblocks) && pixel_ready_1[unit_index % ENGINES] && edge_ready_1[unit_index % ENGINES]) begin
        unit_open <= 1'b1;
      end
    end else if ((pixel_beat == (unit_index + 1) * 384) && (edge_beat == (unit_index + 1) * 97)) begin
      unit_open  <= 1'b0;
      unit_index <= unit_index + 1;
    end
  end

  always_ff @(posedge clk) begin
    pixel_ready_1 <= pixel_in_ready;
    edge_ready_1  <= edge_in_ready;
    pixel_launch_valid <= '0;
    edge_launch_valid  <= '0;
    if (!rst_n) begin
      pixel_beat <= 0;
      edge_beat  <= 0;
    end else begin
      if (pixel_go && ((stall == 0) || ($urandom_range(3) != 0))) begin
        pixel_launch_valid[pixel_target] <= 1'b1;
        pixel_launch_data <= pixels[pixel_beat];
        pixel_beat <= pixel_beat + 1;
      end
      if (edge_go && ((stall == 0) || ($urandom_range(3) != 0))) begin
        if ((edge_beat % 97 == 0) && !edges[edge_beat][22]) begin
          column_readers[edges[edge_beat][6:0]][reader_tail[edges[edge_beat][6:0]] % 8] = edge_target;
          reader_tail[edges[edge_beat][6:0]] = reader_tail[edges[edge_beat][6:0]] + 1;
        end
        if ((edge_beat % 97 == 0) && !edges[edge_beat][23]) begin
          column_writers[edges[edge_beat][6:0]][writer_tail[edges[edge_beat][6:0]] % 8] = edge_target;
          writer_tail[edges[edge_beat][6:0]] = writer_tail[edges[edge_beat][6:0]] + 1;
        end
        edge_launch_valid[edge_target] <= 1'b1;
        edge_launch_data <= edges[edge_beat];
        edge_beat <= edge_beat + 1;
      end
    end
    pixel_in_valid <= pixel_launch_valid;
    edge_in_valid  <= edge_launch_valid;
    for (int e = 0; e < ENGINES; e++) begin
      pixel_in_data[e] <= pixel_launch_data;
      edge_in_data[e]  <= edge_launch_data;
    end
  end

  // ==========================================================================
  // Line buffer: 27 words a column, full/empty bit, one access a cycle
  // ==========================================================================

  // Reads and writes of a column are served in superblock order: in narrow frames and
  // across frames two engines can wait on one column, and full/empty alone can't order them.

  logic [239:0] line_words [120 * 27];
  logic [119:0] line_full;
  typedef struct packed {
    logic [6:0]   column;
    logic [4:0]   word;
    logic [239:0] data;
  } line_access_t;
  line_access_t read_queue  [ENGINES][$];
  line_access_t write_queue [ENGINES][$];
  logic [LINE_LATENCY-1:0][ENGINES-1:0]        return_valid;
  logic [LINE_LATENCY-1:0][ENGINES-1:0][239:0] return_data;
  int line_turn;

  always_ff @(posedge clk) begin
    line_access_t access;
    logic served;
    if (!rst_n) begin
      line_full <= '0;
      line_turn <= 0;
      return_valid <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        read_queue[e].delete();
        write_queue[e].delete();
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (line_request_valid[e]) begin
          read_queue[e].push_back({line_request_column[e], line_request_word[e], 240'd0});
        end
        if (line_write_valid[e]) begin
          write_queue[e].push_back({line_write_column[e], line_write_word[e], line_write_data[e]});
        end
      end
      return_valid[0] <= '0;
      for (int k = 1; k < LINE_LATENCY; k++) begin
        return_valid[k] <= return_valid[k-1];
        return_data[k]  <= return_data[k-1];
      end
      served = 1'b0;
      for (int n = 0; n < 2 * ENGINES; n++) begin
        int e;
        e = ((line_turn + n) % (2 * ENGINES)) / 2;
        if (!served && ((line_turn + n) % 2 == 0) && (read_queue[e].size() != 0)) begin
          access = read_queue[e][0];
          if (line_full[access.column] && (reader_head[access.column] != reader_tail[access.column])
              && (column_readers[access.column][reader_head[access.column] % 8] == e)) begin
            served = 1'b1;
            void'(read_queue[e].pop_front());
            if (access.word == 5'd26) begin
              reader_head[access.column] = reader_head[access.column] + 1;
            end
            return_valid[0][e] <= 1'b1;
            return_data[0][e]  <= line_words[access.column * 27 + access.word];
            if (access.word == 5'd26) begin
              line_full[access.column] <= 1'b0;
            end
            line_turn <= (line_turn + n + 1) % (2 * ENGINES);
          end
        end
        if (!served && ((line_turn + n) % 2 == 1) && (write_queue[e].size() != 0)) begin
          access = write_queue[e][0];
          if (!line_full[access.column] && (writer_head[access.column] != writer_tail[access.column])
              && (column_writers[access.column][writer_head[access.column] % 8] == e)) begin
            served = 1'b1;
            void'(write_queue[e].pop_front());
            if (access.word == 5'd26) begin
              writer_head[access.column] = writer_head[access.column] + 1;
            end
            line_words[access.column * 27 + access.word] <= access.data;
            if (access.word == 5'd26) begin
              line_full[access.column] <= 1'b1;
            end
            line_turn <= (line_turn + n + 1) % (2 * ENGINES);
          end
        end
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      line_request_ready[e] <= rst_n && (read_queue[e].size() < 4);
      line_write_ready[e]   <= rst_n && (write_queue[e].size() < 4);
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      line_data_valid[e] = return_valid[LINE_LATENCY-1][e];
      line_data_data[e]  = return_data[LINE_LATENCY-1][e];
    end
  end

  // ==========================================================================
  // Collector and check
  // ==========================================================================

  logic [165:0] unit_queue [ENGINES][$];
  int           unit;
  int           out_beat;
  int           errors;
  int           unit_end [MAX_SB];
  int           idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit     <= 0;
      out_beat <= 0;
      errors   <= 0;
      idle     <= 0;
      for (int e = 0; e < ENGINES; e++) begin
        unit_queue[e].delete();
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (pixel_out_valid[e]) begin
          unit_queue[e].push_back({pixel_out_last[e], pixel_out_start[e], pixel_out_frame[e], pixel_out_data[e]});
        end
      end
      idle <= idle + 1;
      if ((out_beat < total_out) && (unit_queue[unit % ENGINES].size() != 0)) begin
        logic [165:0] beat;
        beat = unit_queue[unit % ENGINES].pop_front();
        idle <= 0;
        if (beat !== expected[out_beat][165:0]) begin
          if (errors < 10) begin
            $display("MISMATCH unit %0d beat %0d: got %h expected %h", unit, out_beat, beat,
                     expected[out_beat][165:0]);
          end
          errors <= errors + 1;
        end
        out_beat <= out_beat + 1;
        if (expected[out_beat][165]) begin
          unit_end[unit] <= cycle;
          unit <= unit + 1;
        end
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      pixel_out_ready[e] <= rst_n && (unit_queue[e].size() < 8) && ((stall == 0) || ($urandom_range(3) != 0));
    end
  end

  // ==========================================================================
  // Processing time of each superblock inside the engines
  // ==========================================================================

  int process_begin [ENGINES];
  int process_most;

  for (genvar k = 0; k < ENGINES; k++) begin : g_measure
    always_ff @(posedge clk) begin
      if (g_engine[k].u_engine.process_start) begin
        process_begin[k] <= cycle;
      end
      if (g_engine[k].u_engine.process_finish && (cycle - process_begin[k] > process_most)) begin
        process_most <= cycle - process_begin[k];
      end
    end
  end

  initial process_most = 0;

  // ==========================================================================
  // End of run
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && (out_beat == total_out) && (total_out != 0)) begin
      int worst;
      int first_gap;
      worst = 0;
      for (int n = 4; n < superblocks; n++) begin
        if (unit_end[n] - unit_end[n - 4] > worst) begin
          worst = unit_end[n] - unit_end[n - 4];
        end
      end
      first_gap = (superblocks > 1) ? (unit_end[superblocks - 1] - unit_end[0]) / (superblocks - 1) : 0;
      $display("FIGURE process_cycles %0d", process_most);
      $display("FIGURE engine_cycles %0d", worst);
      $display("FIGURE superblock_cycles %0d", first_gap);
      $display("cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d mismatches", errors);
      end
      $finish;
    end
    if (rst_n && (idle > 20000)) begin
      $display("BENCH FAIL: no output for 20000 cycles at unit %0d beat %0d", unit, out_beat);
      $finish;
    end
  end

endmodule
