// ============================================================================
// mode_info_path_tb.sv
// Unit testbench of the mode-info path against the model
// ============================================================================

`timescale 1ps / 1ps

module mode_info_path_tb;

  localparam int CORE_PERIOD    = 909;
  localparam int ENTROPY_PERIOD = 1250;
  localparam int MAX_FRAMES     = 64;
  localparam int MAX_MODE_INFO  = 16384;
  localparam int MAX_EDGES      = 16384;
  localparam int TIMEOUT_CYCLES = 400000;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic entropy_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic entropy_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(ENTROPY_PERIOD / 2) entropy_clk = ~entropy_clk;

  logic       core_reset;
  logic       entropy_reset;
  logic       entropy_port_enable;
  logic       entropy_reset_core;
  logic       core_port_enable;
  logic [3:0] engine_reset_n;

  reset_block u_reset (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .entropy_clk         (entropy_clk),
    .entropy_rst_n       (entropy_rst_n),
    .core_reset          (core_reset),
    .core_port_enable    (core_port_enable),
    .entropy_reset       (entropy_reset),
    .entropy_port_enable (entropy_port_enable),
    .entropy_reset_core  (entropy_reset_core),
    .engine_reset_n      (engine_reset_n)
  );

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------

  logic [63:0] mode_info_data;
  logic        mode_info_valid;
  logic        mode_info_ready;
  logic        frame_valid;
  logic [3:0]  frame_number;
  logic [19:0] frame_size;
  logic        frame_ready;
  logic [63:0] edge_data;
  logic        edge_valid;
  logic        edge_ready;

  mode_info_path dut (
    .entropy_clk        (entropy_clk),
    .entropy_reset      (entropy_reset),
    .entropy_port_enable (entropy_port_enable),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .entropy_reset_core (entropy_reset_core),
    .test_mode          (1'b0),
    .mode_info_data     (mode_info_data),
    .mode_info_valid    (mode_info_valid),
    .mode_info_ready    (mode_info_ready),
    .frame_valid        (frame_valid),
    .frame_number       (frame_number),
    .frame_size         (frame_size),
    .frame_ready        (frame_ready),
    .edge_data          (edge_data),
    .edge_valid         (edge_valid),
    .edge_ready         (edge_ready)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [23:0] frames [MAX_FRAMES];
  logic [63:0] mode_info_1 [MAX_MODE_INFO];
  logic [63:0] mode_info_2 [MAX_MODE_INFO];
  logic [63:0] edges [MAX_EDGES];
  logic [63:0] edges_cut [MAX_EDGES];
  logic [23:0] frames_2 [MAX_FRAMES];
  logic [63:0] edges_2 [MAX_EDGES];
  logic [31:0] counts [8];

  string test_name;
  string folder;
  int    seed;
  int    frame_count;
  int    mode_info_1_count;
  int    mode_info_2_count;
  int    edge_count;
  int    reset_after;
  int    reset_kind;
  int    frame_2_count;
  int    edge_2_count;
  int    errors;
  bit    no_stall;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "levels";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    no_stall = $test$plusargs("no_stall");
    void'($urandom(seed));
    folder = {"tests/unit/mode_info_vectors/", test_name, "/"};
    $readmemh({folder, "counts.hex"}, counts);
    $readmemh({folder, "frames.hex"}, frames);
    $readmemh({folder, "mode_info.hex"}, mode_info_1);
    $readmemh({folder, "edges.hex"}, edges);
    $readmemh({folder, "edges_cut.hex"}, edges_cut);
    frame_count       = int'(counts[0]);
    mode_info_1_count = int'(counts[1]);
    mode_info_2_count = int'(counts[2]);
    edge_count        = int'(counts[3]);
    reset_after       = int'(counts[4]);
    reset_kind        = int'(counts[5]);
    frame_2_count     = int'(counts[6]);
    edge_2_count      = int'(counts[7]);
    if (frame_2_count > 0) begin
      $readmemh({folder, "frames_2.hex"}, frames_2);
      $readmemh({folder, "edges_2.hex"}, edges_2);
    end
    if (mode_info_2_count > 0) begin
      $readmemh({folder, "mode_info_2.hex"}, mode_info_2);
    end
    $display("test %s: %0d frames, %0d + %0d mode-info beats, %0d edge beats",
             test_name, frame_count, mode_info_1_count, mode_info_2_count, edge_count);
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int  edges_seen;
  int  phase_1_taken;
  bit  phase_2_go;
  bit  reset_done;

  // Inputs change and handshakes are sampled at the falling edge, where every
  // output of the unit is settled, so a beat moves at the rising edge after it.

  // Mode info, entropy domain, with gaps
  task automatic send_mode_info(input logic [63:0] beat, input bit gaps);
    bit ready_seen;
    if (gaps && !no_stall) begin
      while ($urandom_range(0, 3) == 0) begin
        @(negedge entropy_clk);
      end
    end
    mode_info_valid = 1'b1;
    mode_info_data  = beat;
    do begin
      ready_seen = mode_info_ready;
      @(negedge entropy_clk);
    end while (!ready_seen);
    mode_info_valid = 1'b0;
  endtask

  initial begin
    mode_info_valid = 1'b0;
    mode_info_data  = '0;
    phase_1_taken   = 0;
    wait (core_rst_n && entropy_rst_n);
    @(negedge entropy_clk);
    for (int i = 0; i < mode_info_1_count; i++) begin
      send_mode_info(mode_info_1[i], 1'b1);
      phase_1_taken = i + 1;
    end
    if (mode_info_2_count > 0) begin
      wait (reset_done);
      @(negedge entropy_clk);
      for (int i = 0; i < mode_info_2_count; i++) begin
        send_mode_info(mode_info_2[i], i > 0);
      end
    end
  end

  // Frame starts, core domain
  initial begin
    bit ready_seen;
    frame_valid  = 1'b0;
    frame_number = '0;
    frame_size   = '0;
    wait (core_rst_n);
    @(negedge core_clk);
    for (int i = 0; i < frame_count; i++) begin
      repeat (no_stall ? 0 : $urandom_range(0, 40)) @(negedge core_clk);
      frame_valid  = 1'b1;
      frame_number = frames[i][23:20];
      frame_size   = frames[i][19:0];
      do begin
        ready_seen = frame_ready;
        @(negedge core_clk);
      end while (!ready_seen);
      frame_valid = 1'b0;
    end
    if (frame_2_count > 0) begin
      wait (reset_done);
      @(negedge core_clk);
      for (int i = 0; i < frame_2_count; i++) begin
        frame_valid  = 1'b1;
        frame_number = frames_2[i][23:20];
        frame_size   = frames_2[i][19:0];
        do begin
          ready_seen = frame_ready;
          @(negedge core_clk);
        end while (!ready_seen);
        frame_valid = 1'b0;
      end
    end
  end

  // Reset of one domain once phase 1 is in and some superblocks have left
  bit checking_phase_2;
  bit switched;

  initial begin
    reset_done       = 1'b0;
    checking_phase_2 = 1'b0;
    switched         = 1'b0;
    repeat (10) @(negedge entropy_clk);
    core_rst_n    = 1'b1;
    entropy_rst_n = 1'b1;
    if (reset_kind != 0) begin
      wait (phase_1_taken == mode_info_1_count && edges_seen >= reset_after);
      repeat ($urandom_range(0, 1500)) @(negedge entropy_clk);
      if (reset_kind == 1) begin
        entropy_rst_n = 1'b0;
      end else begin
        core_rst_n = 1'b0;
      end
      // Both synchronizers assert on clock edges, and the core reset
      // reaches the entropy side through a third one, so ready may stay
      // high for up to six entropy cycles after the pin falls.
      repeat (6) @(negedge entropy_clk);
      repeat (10) begin
        @(negedge entropy_clk);
        if (mode_info_ready || frame_ready) begin
          $display("ERROR: ready high during the reset");
          errors++;
        end
      end
      if (reset_kind == 2) begin
        checking_phase_2 = 1'b1;
      end
      entropy_rst_n = 1'b1;
      core_rst_n    = 1'b1;
      reset_done    = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Edge stream check
  // --------------------------------------------------------------------------

  int  beat_in_superblock;
  bit  matches_filtered;
  bit  matches_cut;
  bit  cut_seen;
  int  superblocks;
  int  cut_superblocks;
  int  cycles;

  initial begin
    edges_seen         = 0;
    errors             = 0;
    beat_in_superblock = 0;
    matches_filtered   = 1'b1;
    matches_cut        = 1'b1;
    cut_seen           = 1'b0;
    superblocks        = 0;
    cut_superblocks    = 0;
    cycles             = 0;
    edge_ready         = 1'b0;
    wait (core_rst_n);
    forever begin
      @(negedge core_clk);
      cycles++;
      edge_ready = no_stall || ($urandom_range(0, 7) != 0);

      // After a core reset every later beat is checked against phase 2
      if (checking_phase_2 && !switched) begin
        switched = 1'b1;
        $display("core reset after %0d edge beats", edges_seen);
        for (int i = 0; i < edge_2_count; i++) begin
          edges[i]     = edges_2[i];
          edges_cut[i] = edges_2[i];
        end
        edge_count         = edge_2_count;
        edges_seen         = 0;
        beat_in_superblock = 0;
        matches_filtered   = 1'b1;
        matches_cut        = 1'b1;
      end

      if (edge_valid && edge_ready && (!core_rst_n || core_reset)) begin
        $display("ERROR: edge beat during the core reset");
        errors++;
      end else if (edge_valid && edge_ready) begin
        if (edges_seen >= edge_count) begin
          $display("ERROR: " , "edge beat %0d beyond the %0d expected", edges_seen, edge_count);
          errors++;
        end else begin
          if (edge_data !== edges[edges_seen]) begin
            matches_filtered = 1'b0;
          end
          if (edge_data !== edges_cut[edges_seen]) begin
            matches_cut = 1'b0;
          end
          if (reset_kind == 2 && edge_data !== edges[edges_seen]) begin
            errors++;
          end
          if (edge_data !== edges[edges_seen] && edge_data !== edges_cut[edges_seen] && errors < 10) begin
            $display("beat %0d (superblock %0d beat %0d): got %016x expected %016x",
                     edges_seen, superblocks, beat_in_superblock, edge_data, edges[edges_seen]);
          end
        end
        edges_seen++;
        beat_in_superblock++;

        // A superblock matches the filtered stream until the cut, the cut one after
        if (beat_in_superblock == 97) begin
          if (!matches_filtered && !cut_seen) begin
            cut_seen        = 1'b1;
            cut_superblocks = superblocks;
          end
          if (cut_seen ? !matches_cut : !matches_filtered) begin
            $display("ERROR: " , "superblock %0d differs from the model", superblocks);
            errors++;
          end
          superblocks++;
          beat_in_superblock = 0;
          matches_filtered   = 1'b1;
          matches_cut        = 1'b1;
        end
      end
      if (edges_seen == edge_count && beat_in_superblock == 0 && (reset_kind != 2 || switched)) begin
        repeat (2000) @(negedge core_clk);
        if (edge_valid) begin
          $display("ERROR: " , "edge beats after the last expected one");
          errors++;
        end
        if (cut_seen) begin
          $display("%0d superblocks in %0d cycles, unfiltered from superblock %0d on",
                   superblocks, cycles, cut_superblocks);
        end else begin
          $display("%0d superblocks in %0d cycles", superblocks, cycles);
        end
        if (errors != 0) begin
          $fatal(1, "UNIT FAIL (%0d errors)", errors);
        end
        $display("UNIT PASS");
        $finish;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        $fatal(1, "UNIT FAIL (time-out after %0d edge beats of %0d)", edges_seen, edge_count);
      end
    end
  end

endmodule
