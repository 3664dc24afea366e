// ============================================================================
// broom_lf_tb.sv
// Self-checking top-level testbench of Broom-LF
// ============================================================================

`timescale 1ns / 1ps

module broom_lf_tb;

  // ==========================================================================
  // Limits and timing
  // ==========================================================================

  localparam int  MAX_PIXEL_BEATS      = 1 << 16;
  localparam int  MAX_MODE_BEATS       = 1 << 15;
  localparam int  MAX_OUT_BEATS        = 1 << 16;
  localparam int  MAX_VARIANT_BEATS    = 1 << 18;
  localparam int  MAX_VARIANTS         = 64;
  localparam int  MAX_UNITS            = 1024;
  localparam int  MAX_COUNTS           = 16;
  localparam int  MAX_SCRIPT_LINES     = 128;
  localparam int  MAX_PHASES           = 16;
  localparam int  MAX_RESETS           = 16;
  localparam int  SCAN_BITS            = broom_lf_pkg::SCAN_CHAINS;

  localparam real ENTROPY_PERIOD_NS    = 1.25;
  localparam real ENTROPY_PHASE_NS     = 0.31;
  localparam int  RESET_ENTROPY_CYCLES = 12;
  localparam int  DRAIN_CYCLES         = 1000;
  localparam int  PROGRESS_CYCLES      = 20000;
  localparam int  CYCLES_PER_SB        = 5000;
  localparam int  STALL_CYCLES         = 6000;
  localparam int  STALL_EVERY_BEATS    = 1500;
  localparam int  BURST_CYCLES         = 1200;

  // Edges of a port's clock after its reset pin falls at which the port may
  // still take a beat (Broom-LF Interface, section 6). The logic behind the port
  // is not reset before the edge that follows them.
  localparam int  PIXEL_IN_RESET_EDGES       = 3;
  localparam int  PIXEL_OUT_RESET_EDGES      = 4;
  localparam int  MODE_INFO_RESET_EDGES      = 3;
  localparam int  MODE_INFO_CORE_RESET_EDGES = 6;
  localparam int  READY_FAULT_MESSAGES       = 4;

  // Script steps of a scripted case
  localparam int  STEP_SEND             = 1;
  localparam int  STEP_WAIT_IN          = 2;
  localparam int  STEP_WAIT_OUT         = 3;
  localparam int  STEP_DELAY            = 4;
  localparam int  STEP_CORE_RESET       = 5;
  localparam int  STEP_ENTROPY_RESET    = 6;
  localparam int  STEP_HOLD_VALID       = 7;
  localparam int  STEP_TAKEN_BEFORE     = 8;
  localparam int  STEP_ENTROPY_RESET_AT = 9;
  localparam int  STEP_BOTH_RESET       = 10;
  localparam int  STEP_LEAD             = 11;
  localparam int  STEP_PHASE            = 15;

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n    = 1'b1;
  logic         entropy_clk;
  logic         entropy_rst_n = 1'b1;

  logic [159:0] pixel_in_data;
  logic         pixel_in_start;
  logic [3:0]   pixel_in_frame;
  logic [19:0]  pixel_in_size;
  logic         pixel_in_valid  = 1'b0;
  logic         pixel_in_ready;

  logic [159:0] pixel_out_data;
  logic         pixel_out_start;
  logic [3:0]   pixel_out_frame;
  logic         pixel_out_valid;
  logic         pixel_out_ready = 1'b0;

  logic [63:0]  mode_info_data;
  logic         mode_info_valid = 1'b0;
  logic         mode_info_ready;

  logic         scan_enable     = 1'b0;
  logic         test_mode       = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  logic [SCAN_BITS-1:0] scan_out;

  broom_lf dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .entropy_clk     (entropy_clk),
    .entropy_rst_n   (entropy_rst_n),
    .pixel_in_data   (pixel_in_data),
    .pixel_in_start  (pixel_in_start),
    .pixel_in_frame  (pixel_in_frame),
    .pixel_in_size   (pixel_in_size),
    .pixel_in_valid  (pixel_in_valid),
    .pixel_in_ready  (pixel_in_ready),
    .pixel_out_data  (pixel_out_data),
    .pixel_out_start (pixel_out_start),
    .pixel_out_frame (pixel_out_frame),
    .pixel_out_valid (pixel_out_valid),
    .pixel_out_ready (pixel_out_ready),
    .mode_info_data  (mode_info_data),
    .mode_info_valid (mode_info_valid),
    .mode_info_ready (mode_info_ready),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string test_name;
  string case_dir;
  int    seed           = 0;

  real   core_period_ns = 0.909;
  real   core_pin_ns;
  real   core_drive_ns;
  real   entropy_pin_ns;
  real   entropy_drive_ns;

  bit    stress         = 1'b0;
  bit    scripted       = 1'b0;
  bit    hold_valid     = 1'b0;
  bit    setup_done     = 1'b0;
  bit    draining       = 1'b0;
  bit    finished       = 1'b0;

  // Case memories
  logic [187:0] pixel_in_memory  [MAX_PIXEL_BEATS];
  logic [63:0]  mode_info_memory [MAX_MODE_BEATS];
  logic [167:0] expected_memory  [MAX_OUT_BEATS];
  logic [167:0] variant_memory   [MAX_VARIANT_BEATS];
  logic [31:0]  counts           [MAX_COUNTS];
  logic [63:0]  script_memory    [MAX_SCRIPT_LINES];

  // Output units in expected beat order
  int unit_count          = 0;
  int first_frame_columns = 0;
  int unit_first_beat [MAX_UNITS];
  int unit_end_beat   [MAX_UNITS];
  int unit_frame      [MAX_UNITS];
  int unit_sx         [MAX_UNITS];
  int unit_sy         [MAX_UNITS];
  int unit_rows       [MAX_UNITS];
  int unit_last_cycle [MAX_UNITS];
  real unit_last_ns   [MAX_UNITS];
  bit  unit_frame_end [MAX_UNITS];
  int  unit_frame_out [MAX_UNITS];

  // Phases of a scripted case: first input, mode-info and output beat, first unit
  int phase_count = 0;
  int script_lines = 0;
  int phase_pixel [MAX_PHASES];
  int phase_mode  [MAX_PHASES];
  int phase_out   [MAX_PHASES];
  int phase_unit  [MAX_PHASES];

  // Time each input beat was taken, -1 before
  real pixel_taken_ns [MAX_PIXEL_BEATS];
  real mode_taken_ns  [MAX_MODE_BEATS];

  // Stream windows, each driver presents beats next .. stop - 1
  int pixel_next = 0;
  int pixel_stop = 0;
  int mode_next  = 0;
  int mode_stop  = 0;
  int out_next   = 0;
  int out_stop   = 0;
  int out_unit   = 0;

  // First-frame variants of the entropy reset
  int variant_count = 0;
  int variant_beats = 0;
  int variant_first = 0;
  bit variant_alive [MAX_VARIANTS];

  // Cycle counts and watchdogs
  int  core_cycle            = 0;
  int  cycle_limit           = 0;
  int  idle_cycles           = 0;
  real core_reset_fall_ns    = -1.0;
  real entropy_reset_fall_ns = -1.0;
  real core_quarter_ns;
  real entropy_quarter_ns;

  // Last rising edge of each clock, and ready changes away from it
  real core_rise_ns          = -1.0;
  real entropy_rise_ns       = -1.0;
  int  ready_faults          = 0;
  string first_ready_fault   = "";

  // Edges and beats taken since each reset pin fell
  int  core_reset_core_edges     = 0;
  int  core_reset_entropy_edges  = 0;
  int  entropy_reset_edges       = 0;
  int  pixel_taken_in_core_reset = 0;
  int  mode_taken_in_core_reset  = 0;
  int  mode_taken_in_entropy_reset = 0;

  // ==========================================================================
  // Failure
  // ==========================================================================

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (core cycle %0d, %.3f ns)", test_name, message, core_cycle, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // Deterministic generator so that every simulator sees the same stalls
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    int  period_ps;
    real high_ns;
    real low_ns;

    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps        = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ns          = real'(period_ps / 2) / 1000.0;
    low_ns           = real'(period_ps - period_ps / 2) / 1000.0;
    core_pin_ns      = real'(period_ps / 8) / 1000.0;
    core_drive_ns    = high_ns;
    entropy_pin_ns   = ENTROPY_PERIOD_NS / 8.0;
    entropy_drive_ns = ENTROPY_PERIOD_NS / 2.0;
    core_quarter_ns    = real'(period_ps / 4) / 1000.0;
    entropy_quarter_ns = ENTROPY_PERIOD_NS / 4.0;

    core_clk = 1'b0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    entropy_clk = 1'b0;
    #(ENTROPY_PHASE_NS);
    forever begin
      #(ENTROPY_PERIOD_NS / 2.0);
      entropy_clk = 1'b1;
      #(ENTROPY_PERIOD_NS / 2.0);
      entropy_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge core_clk) begin
    core_rise_ns = $realtime;
  end

  always @(posedge entropy_clk) begin
    entropy_rise_ns = $realtime;
  end

  always @(negedge core_rst_n) begin
    core_reset_fall_ns        = $realtime;
    core_reset_core_edges     = 0;
    core_reset_entropy_edges  = 0;
    pixel_taken_in_core_reset = 0;
    mode_taken_in_core_reset  = 0;
  end

  always @(negedge entropy_rst_n) begin
    entropy_reset_fall_ns       = $realtime;
    entropy_reset_edges         = 0;
    mode_taken_in_entropy_reset = 0;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic string case_file(input string name);
    return {case_dir, "/", test_name, "/", name};
  endfunction

  task automatic require_file(input string path);
    int descriptor;

    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("case file %s is missing", path));
    end
    $fclose(descriptor);
  endtask

  task automatic load_counts(input int needed);
    string path;

    path = case_file("counts.hex");
    require_file(path);
    foreach (counts[i]) begin
      counts[i] = '1;
    end
    $readmemh(path, counts);
    for (int i = 0; i < needed; i++) begin
      if (counts[i] === '1 || $isunknown(counts[i])) begin
        fail($sformatf("%s has fewer than %0d numbers", path, needed));
      end
    end
  endtask

  // Loads lines into a memory at base and checks the line count against counts.hex.
  task automatic load_pixel_in(input string name, input int base, input int beats);
    string path;

    path = case_file(name);
    require_file(path);
    if (base + beats >= MAX_PIXEL_BEATS) begin
      fail($sformatf("%s: %0d beats exceed the bench limit", path, beats));
    end
    for (int i = base; i <= base + beats; i++) begin
      pixel_in_memory[i] = '1;
    end
    $readmemh(path, pixel_in_memory, base);
    if (beats > 0 && pixel_in_memory[base + beats - 1] === '1) begin
      fail($sformatf("%s has fewer than %0d lines", path, beats));
    end
    if (pixel_in_memory[base + beats] !== '1) begin
      fail($sformatf("%s has more than %0d lines", path, beats));
    end
  endtask

  task automatic load_mode_info(input string name, input int base, input int beats);
    string path;

    path = case_file(name);
    require_file(path);
    if (base + beats >= MAX_MODE_BEATS) begin
      fail($sformatf("%s: %0d beats exceed the bench limit", path, beats));
    end
    for (int i = base; i <= base + beats; i++) begin
      mode_info_memory[i] = '1;
    end
    $readmemh(path, mode_info_memory, base);
    if (beats > 0 && mode_info_memory[base + beats - 1] === '1) begin
      fail($sformatf("%s has fewer than %0d lines", path, beats));
    end
    if (mode_info_memory[base + beats] !== '1) begin
      fail($sformatf("%s has more than %0d lines", path, beats));
    end
  endtask

  task automatic load_expected(input string name, input int base, input int beats);
    string path;

    path = case_file(name);
    require_file(path);
    if (base + beats >= MAX_OUT_BEATS) begin
      fail($sformatf("%s: %0d beats exceed the bench limit", path, beats));
    end
    for (int i = base; i <= base + beats; i++) begin
      expected_memory[i] = '1;
    end
    $readmemh(path, expected_memory, base);
    if (beats > 0 && expected_memory[base + beats - 1] === '1) begin
      fail($sformatf("%s has fewer than %0d lines", path, beats));
    end
    if (expected_memory[base + beats] !== '1) begin
      fail($sformatf("%s has more than %0d lines", path, beats));
    end
  endtask

  task automatic load_variants(input int variants, input int beats);
    string path;

    if (variants > MAX_VARIANTS || variants * beats >= MAX_VARIANT_BEATS) begin
      fail($sformatf("%0d variants of %0d beats exceed the bench limit", variants, beats));
    end
    for (int k = 0; k < variants; k++) begin
      path = case_file($sformatf("pixel_out_k%0d.hex", k));
      require_file(path);
      for (int i = k * beats; i <= (k + 1) * beats; i++) begin
        variant_memory[i] = '1;
      end
      $readmemh(path, variant_memory, k * beats);
      if (variant_memory[(k + 1) * beats - 1] === '1) begin
        fail($sformatf("%s has fewer than %0d lines", path, beats));
      end
      if (variant_memory[(k + 1) * beats] !== '1) begin
        fail($sformatf("%s has more than %0d lines", path, beats));
      end
      variant_alive[k] = 1'b1;
    end
  endtask

  // Rows of an output unit: 57, 64 or 71 luma and 29, 32 or 35 chroma
  function automatic int luma_rows(input int sy, input int rows);
    int top;
    int bottom;

    top    = (sy == 0) ? 0 : 64 * sy - 7;
    bottom = (sy == rows - 1) ? 64 * sy + 63 : 64 * sy + 56;
    return bottom - top + 1;
  endfunction

  function automatic int chroma_rows(input int sy, input int rows);
    int top;
    int bottom;

    top    = (sy == 0) ? 0 : 32 * sy - 3;
    bottom = (sy == rows - 1) ? 32 * sy + 31 : 32 * sy + 28;
    return bottom - top + 1;
  endfunction

  // Walks the frames of an input range and appends their output units. Units
  // that start at or beyond out_limit are left out, so a phase cut by a reset
  // lists only what can be seen.
  task automatic add_units(input int in_first, input int in_stop, input int out_base,
                           input int out_limit, output int out_end, output int superblocks);
    int beat;
    int out_beat;
    int width8;
    int height8;
    int columns;
    int rows;
    int unit_beats;
    int frame_out;

    beat        = in_first;
    out_beat    = out_base;
    superblocks = 0;
    while (beat < in_stop) begin
      if (pixel_in_memory[beat][184] !== 1'b1) begin
        fail($sformatf("input beat %0d of the case should start a frame", beat - in_first));
      end
      width8  = int'(pixel_in_memory[beat][169:160]);
      height8 = int'(pixel_in_memory[beat][179:170]);
      columns = (width8 + 7) / 8;
      rows    = (height8 + 7) / 8;
      if (width8 == 0 || height8 == 0 || columns > 120) begin
        fail($sformatf("input beat %0d of the case has frame size %0d x %0d", beat - in_first,
                       width8 * 8, height8 * 8));
      end
      if (first_frame_columns == 0) begin
        first_frame_columns = columns;
      end

      frame_out = out_beat;
      for (int sy = 0; sy < rows; sy++) begin
        for (int sx = 0; sx < columns; sx++) begin
          unit_beats = 4 * (luma_rows(sy, rows) + chroma_rows(sy, rows));
          if (out_beat < out_limit) begin
            if (unit_count == MAX_UNITS) begin
              fail("too many output units for the bench");
            end
            unit_first_beat[unit_count] = out_beat;
            unit_end_beat[unit_count]   = out_beat + unit_beats;
            unit_frame[unit_count]      = int'(pixel_in_memory[beat][183:180]);
            unit_sx[unit_count]         = sx;
            unit_sy[unit_count]         = sy;
            unit_rows[unit_count]       = rows;
            unit_last_cycle[unit_count] = -1;
            unit_last_ns[unit_count]    = -1.0;
            unit_frame_end[unit_count]  = 1'b0;
            unit_frame_out[unit_count]  = frame_out;
            unit_count++;
          end
          out_beat += unit_beats;
        end
      end
      if (out_beat <= out_limit) begin
        unit_frame_end[unit_count - 1] = 1'b1;
      end

      superblocks += columns * rows;
      beat        += 384 * columns * rows;
      if (beat > in_stop) begin
        fail($sformatf("input of the case ends inside the frame starting at beat %0d", beat - in_first));
      end
    end
    out_end = out_beat;
  endtask

  // ==========================================================================
  // Output beat position, for messages
  // ==========================================================================

  function automatic string beat_place(input int beat);
    int unit;
    int offset;
    int top_luma;
    int top_chroma;
    int luma;
    int chroma;
    string place;

    unit = -1;
    for (int u = 0; u < unit_count; u++) begin
      if (beat >= unit_first_beat[u] && beat < unit_end_beat[u]) begin
        unit = u;
      end
    end
    if (unit < 0) begin
      return $sformatf("beat %0d (outside every unit)", beat);
    end

    top_luma    = (unit_sy[unit] == 0) ? 0 : 64 * unit_sy[unit] - 7;
    top_chroma  = (unit_sy[unit] == 0) ? 0 : 32 * unit_sy[unit] - 3;
    luma        = luma_rows(unit_sy[unit], unit_rows[unit]);
    chroma      = chroma_rows(unit_sy[unit], unit_rows[unit]);
    offset      = beat - unit_first_beat[unit];

    if (offset < 4 * luma) begin
      place = $sformatf("luma row %0d x %0d", top_luma + offset / 4, 64 * unit_sx[unit] + 16 * (offset % 4));
    end else if (offset < 4 * luma + 2 * chroma) begin
      offset -= 4 * luma;
      place = $sformatf("Cb row %0d x %0d", top_chroma + offset / 2, 32 * unit_sx[unit] + 16 * (offset % 2));
    end else begin
      offset -= 4 * luma + 2 * chroma;
      place = $sformatf("Cr row %0d x %0d", top_chroma + offset / 2, 32 * unit_sx[unit] + 16 * (offset % 2));
    end
    return $sformatf("beat %0d, unit %0d (frame %0d superblock sx %0d sy %0d, %s)", beat, unit,
                     unit_frame[unit], unit_sx[unit], unit_sy[unit], place);
  endfunction

  function automatic string beat_difference(input logic [167:0] expected, input logic [167:0] got);
    if (got[164] !== expected[164]) begin
      return $sformatf("pixel_out_start expected %b got %b", expected[164], got[164]);
    end
    if (got[163:160] !== expected[163:160]) begin
      return $sformatf("pixel_out_frame expected %0d got %0d", expected[163:160], got[163:160]);
    end
    for (int p = 0; p < 16; p++) begin
      if (got[10 * p +: 10] !== expected[10 * p +: 10]) begin
        return $sformatf("pixel_out_data pixel %0d expected %03h got %03h (beat expected %040h got %040h)",
                         p, expected[10 * p +: 10], got[10 * p +: 10], expected[159:0], got[159:0]);
      end
    end
    return "";
  endfunction

  // ==========================================================================
  // Pixel input driver (core domain)
  // ==========================================================================

  // Drivers sample the handshake at the rising edge and change their outputs at
  // the falling edge, so gated clocks in the design never race the bench and no
  // extra time step is simulated. Data is unknown between beats so that nothing
  // may depend on it.

  initial begin
    int unsigned random_state;
    int          gap;
    bit          taken;

    wait (setup_done);
    random_state = 32'h1234_5677 ^ seed;
    gap          = 0;
    forever begin
      @(posedge core_clk);
      taken = (pixel_in_valid === 1'b1 && pixel_in_ready === 1'b1);
      if (taken) begin
        pixel_taken_ns[pixel_next] = $realtime;
        pixel_next++;
        idle_cycles = 0;
        if (stress) begin
          if (next_random(random_state) % 300 == 0) begin
            gap = 100 + next_random(random_state) % 200;
          end else if (next_random(random_state) % 4 == 0) begin
            gap = 1 + next_random(random_state) % 6;
          end
        end
      end

      // With hold_valid the next beat stays offered through a reset, and a jump
      // of pixel_next in the reset brings the new phase's first beat.
      #(core_drive_ns);
      if (core_rst_n !== 1'b1 && !hold_valid) begin
        pixel_in_valid = 1'b0;
      end else if (pixel_in_valid === 1'b1 && !taken && !hold_valid) begin
        // stalled beat stays as it is
      end else if (gap > 0) begin
        gap--;
        pixel_in_valid = 1'b0;
      end else begin
        pixel_in_valid = (pixel_next < pixel_stop);
      end

      if (pixel_in_valid) begin
        {pixel_in_start, pixel_in_frame, pixel_in_size, pixel_in_data} = pixel_in_memory[pixel_next][184:0];
      end else begin
        {pixel_in_start, pixel_in_frame, pixel_in_size, pixel_in_data} = 'x;
      end
    end
  end

  // ==========================================================================
  // Mode-info driver (entropy domain)
  // ==========================================================================

  initial begin
    int unsigned random_state;
    int          gap;
    bit          taken;

    wait (setup_done);
    random_state = 32'h0bad_cafe ^ seed;
    gap          = 0;
    forever begin
      @(posedge entropy_clk);
      taken = (mode_info_valid === 1'b1 && mode_info_ready === 1'b1);
      if (taken) begin
        mode_taken_ns[mode_next] = $realtime;
        mode_next++;
        idle_cycles = 0;
        if (stress) begin
          if (next_random(random_state) % 200 == 0) begin
            gap = 50 + next_random(random_state) % 150;
          end else if (next_random(random_state) % 3 == 0) begin
            gap = 1 + next_random(random_state) % 8;
          end
        end
      end

      #(entropy_drive_ns);
      if (entropy_rst_n !== 1'b1 && !hold_valid) begin
        mode_info_valid = 1'b0;
      end else if (mode_info_valid === 1'b1 && !taken && !hold_valid) begin
        // stalled beat stays as it is
      end else if (gap > 0) begin
        gap--;
        mode_info_valid = 1'b0;
      end else begin
        mode_info_valid = (mode_next < mode_stop);
      end

      if (mode_info_valid) begin
        mode_info_data = mode_info_memory[mode_next];
      end else begin
        mode_info_data = 'x;
      end
    end
  end

  // ==========================================================================
  // Output monitor and pixel_out_ready (core domain)
  // ==========================================================================

  initial begin
    int unsigned  random_state;
    int           stall;
    int           burst;
    int           next_stall_beat;
    bit           held;
    logic [167:0] held_beat;
    logic [167:0] got;
    string        difference;
    bit           matched;
    int           first_alive;
    int           variant_beat;

    wait (setup_done);
    random_state    = 32'h5eed_0001 ^ seed;
    stall           = 0;
    burst           = 0;
    next_stall_beat = STALL_EVERY_BEATS / 3;
    held            = 1'b0;
    forever begin
      @(posedge core_clk);
      got = {3'b0, pixel_out_start, pixel_out_frame, pixel_out_data};

      // output rules while the core domain is out of reset
      if (core_rst_n === 1'b1 && setup_done) begin
        assert (!$isunknown(pixel_out_valid))
        else fail("pixel_out_valid is unknown after reset");
        if (pixel_out_valid === 1'b1) begin
          assert (!$isunknown(pixel_out_start) && !$isunknown(pixel_out_frame))
          else fail("pixel_out_start or pixel_out_frame is unknown while pixel_out_valid is high");
        end
        if (held) begin
          assert (pixel_out_valid === 1'b1)
          else fail($sformatf("pixel_out_valid fell before %s was taken", beat_place(out_next)));
          assert (got === held_beat)
          else fail($sformatf("pixel_out changed while stalled at %s: %s", beat_place(out_next),
                              beat_difference(held_beat, got)));
        end
      end
      held      = (core_rst_n === 1'b1) && (pixel_out_valid === 1'b1) && (pixel_out_ready !== 1'b1);
      held_beat = got;

      // compare each transferred beat
      if (pixel_out_valid === 1'b1 && pixel_out_ready === 1'b1) begin
        idle_cycles = 0;
        if (out_next >= out_stop) begin
          fail($sformatf("extra output beat after the %0d expected (frame %0d, start %b)", out_stop,
                         pixel_out_frame, pixel_out_start));
        end

        if (out_next >= variant_first && out_next < variant_first + variant_beats) begin
          variant_beat = out_next - variant_first;
          matched      = 1'b0;
          first_alive  = -1;
          for (int k = 0; k < variant_count; k++) begin
            if (variant_alive[k]) begin
              if (first_alive < 0) begin
                first_alive = k;
              end
              if (variant_memory[k * variant_beats + variant_beat] === got) begin
                matched = 1'b1;
              end else begin
                variant_alive[k] = 1'b0;
              end
            end
          end
          if (!matched) begin
            fail($sformatf("frame in flight at the entropy reset matches no variant at %s: against variant k%0d %s",
                           beat_place(out_next), first_alive,
                           beat_difference(variant_memory[first_alive * variant_beats + variant_beat], got)));
          end
          if (variant_beat == variant_beats - 1) begin
            for (int k = 0; k < variant_count; k++) begin
              if (variant_alive[k]) begin
                $display("frame in flight at the entropy reset equals variant k%0d", k);
              end
            end
          end
        end else begin
          difference = beat_difference(expected_memory[out_next], got);
          if (difference != "") begin
            fail($sformatf("mismatch at %s: %s", beat_place(out_next), difference));
          end
        end

        if (out_unit < unit_count && out_next == unit_end_beat[out_unit] - 1) begin
          unit_last_cycle[out_unit] = core_cycle;
          unit_last_ns[out_unit]    = $realtime;
          if (unit_frame_end[out_unit]) begin
            $display("frame %0d out whole: output beats %0d to %0d checked, core cycle %0d", unit_frame[out_unit],
                     unit_frame_out[out_unit], out_next, core_cycle);
          end
          out_unit++;
        end
        out_next++;
      end

      // next ready
      #(core_drive_ns);
      if (core_rst_n !== 1'b1 || !setup_done) begin
        pixel_out_ready = 1'b0;
      end else if (!stress || draining) begin
        pixel_out_ready = 1'b1;
      end else begin
        // A long stall lets every engine fill both buffers, and the full-rate burst
        // after it drains them back to back.
        if (stall == 0 && out_next >= next_stall_beat) begin
          stall            = STALL_CYCLES;
          next_stall_beat += STALL_EVERY_BEATS;
        end
        if (stall > 0) begin
          stall--;
          pixel_out_ready = 1'b0;
          if (stall == 0) begin
            burst = BURST_CYCLES;
          end
        end else if (burst > 0) begin
          burst--;
          pixel_out_ready = 1'b1;
        end else begin
          pixel_out_ready = (next_random(random_state) % 2) != 0;
        end
      end
    end
  end

  // ==========================================================================
  // Reset and handshake assertions
  // ==========================================================================

  // No port may take a beat at an edge where the logic behind it is in reset.
  // Each edge while a pin is low is counted, with the beats taken at it, and
  // from the first edge at which the logic may be in reset the port must refuse.
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && core_reset_fall_ns >= 0.0) begin
      core_reset_core_edges++;
      if (pixel_in_valid === 1'b1 && pixel_in_ready === 1'b1) begin
        pixel_taken_in_core_reset++;
      end
      if (core_reset_core_edges > PIXEL_IN_RESET_EDGES) begin
        assert (pixel_in_ready === 1'b0)
        else fail($sformatf("pixel_in_ready is %b at core_clk edge %0d after core_rst_n fell", pixel_in_ready,
                            core_reset_core_edges));
      end
      if (core_reset_core_edges > PIXEL_OUT_RESET_EDGES) begin
        assert (pixel_out_valid === 1'b0)
        else fail($sformatf("pixel_out_valid is %b at core_clk edge %0d after core_rst_n fell", pixel_out_valid,
                            core_reset_core_edges));
      end
    end
  end

  always @(posedge entropy_clk) begin
    if (core_rst_n === 1'b0 && core_reset_fall_ns >= 0.0) begin
      core_reset_entropy_edges++;
      if (mode_info_valid === 1'b1 && mode_info_ready === 1'b1) begin
        mode_taken_in_core_reset++;
      end
      if (core_reset_entropy_edges > MODE_INFO_CORE_RESET_EDGES) begin
        assert (mode_info_ready === 1'b0)
        else fail($sformatf("mode_info_ready is %b at entropy_clk edge %0d after core_rst_n fell", mode_info_ready,
                            core_reset_entropy_edges));
      end
    end
    if (entropy_rst_n === 1'b0 && entropy_reset_fall_ns >= 0.0) begin
      entropy_reset_edges++;
      if (mode_info_valid === 1'b1 && mode_info_ready === 1'b1) begin
        mode_taken_in_entropy_reset++;
      end
      if (entropy_reset_edges > MODE_INFO_RESET_EDGES) begin
        assert (mode_info_ready === 1'b0)
        else fail($sformatf("mode_info_ready is %b at entropy_clk edge %0d after entropy_rst_n fell",
                            mode_info_ready, entropy_reset_edges));
      end
    end
  end

  // Beats taken in each reset, against the edges the interface allows
  always @(posedge core_rst_n) begin
    if (setup_done) begin
      $display("core_rst_n low for %0d core_clk edges: %0d pixel beats taken (at most %0d), %0d mode-info beats (at most %0d)",
               core_reset_core_edges, pixel_taken_in_core_reset, PIXEL_IN_RESET_EDGES, mode_taken_in_core_reset,
               MODE_INFO_CORE_RESET_EDGES);
      if (pixel_taken_in_core_reset > PIXEL_IN_RESET_EDGES
          || mode_taken_in_core_reset > MODE_INFO_CORE_RESET_EDGES) begin
        fail("more beats taken during the core reset than its latency allows");
      end
    end
  end

  always @(posedge entropy_rst_n) begin
    if (setup_done) begin
      $display("entropy_rst_n low for %0d entropy_clk edges: %0d mode-info beats taken (at most %0d)",
               entropy_reset_edges, mode_taken_in_entropy_reset, MODE_INFO_RESET_EDGES);
      if (mode_taken_in_entropy_reset > MODE_INFO_RESET_EDGES) begin
        fail("more mode-info beats taken during the entropy reset than its latency allows");
      end
    end
  end

  // A ready output may change only in the time step of a rising edge of its own
  // clock. A change between edges, such as a fall straight from a reset pin, can
  // be seen differently by the registers of the sender. A fault is reported at
  // once and fails the run at its end, so the run's other checks still report.
  task automatic ready_fault(input string name, input logic value, input string clock, input real edge_ns);
    ready_faults++;
    if (first_ready_fault == "") begin
      first_ready_fault = $sformatf("%s changed to %b at %.3f ns", name, value, $realtime);
    end
    if (ready_faults <= READY_FAULT_MESSAGES) begin
      $display("BENCH FAIL %s: %s changed to %b at %.3f ns, between %s edges (last rising edge %.3f ns)",
               test_name, name, value, $realtime, clock, edge_ns);
    end
  endtask

  always @(pixel_in_ready) begin
    if (core_rise_ns >= 0.0 && $realtime != core_rise_ns) begin
      ready_fault("pixel_in_ready", pixel_in_ready, "core_clk", core_rise_ns);
    end
  end

  always @(mode_info_ready) begin
    if (entropy_rise_ns >= 0.0 && $realtime != entropy_rise_ns) begin
      ready_fault("mode_info_ready", mode_info_ready, "entropy_clk", entropy_rise_ns);
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && setup_done) begin
      assert (!$isunknown(pixel_in_ready))
      else fail("pixel_in_ready is unknown after reset");
    end
  end

  always @(posedge entropy_clk) begin
    if (entropy_rst_n === 1'b1 && core_rst_n === 1'b1 && setup_done) begin
      assert (!$isunknown(mode_info_ready))
      else fail("mode_info_ready is unknown after reset");
    end
  end

  // ==========================================================================
  // Watchdogs
  // ==========================================================================

  always @(posedge core_clk) begin
    if (setup_done && !finished) begin
      if (core_cycle > cycle_limit) begin
        fail($sformatf("watchdog: %0d core cycles, %0d of %0d pixel beats in, %0d of %0d mode-info beats in, %0d of %0d output beats",
                       core_cycle, pixel_next, pixel_stop, mode_next, mode_stop, out_next, out_stop));
      end
      if (!draining) begin
        idle_cycles++;
        if (idle_cycles > PROGRESS_CYCLES) begin
          fail($sformatf("no transfer for %0d core cycles: %0d of %0d pixel beats in, %0d of %0d mode-info beats in, %0d of %0d output beats",
                         PROGRESS_CYCLES, pixel_next, pixel_stop, mode_next, mode_stop, out_next, out_stop));
        end
      end
    end
  end

  // ==========================================================================
  // Reset pins
  // ==========================================================================

  task automatic assert_core_reset();
    @(posedge core_clk);
    #(core_pin_ns);
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_pin_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic assert_entropy_reset();
    @(posedge entropy_clk);
    #(entropy_pin_ns);
    entropy_rst_n = 1'b0;
  endtask

  task automatic release_entropy_reset();
    @(posedge entropy_clk);
    #(entropy_pin_ns);
    entropy_rst_n = 1'b1;
  endtask

  task automatic hold_reset();
    repeat (RESET_ENTROPY_CYCLES) @(posedge entropy_clk);
  endtask

  // ==========================================================================
  // Scripted cases
  // ==========================================================================

  // A scripted case lists its phases first and then its steps, one line each:
  // {step[63:60], a[59:40], b[39:20], c[19:0]}. A phase line holds the first
  // input, mode-info and output beat of the phase. A core reset continues with
  // the next phase, which drops what the one before had left.

  int  resets_done = 0;
  bit  reset_is_core    [MAX_RESETS];
  real reset_release_ns [MAX_RESETS];
  int  reset_pixel      [MAX_RESETS];
  int  reset_mode       [MAX_RESETS];

  task automatic load_script(input int lines);
    string path;

    path = case_file("script.hex");
    require_file(path);
    if (lines >= MAX_SCRIPT_LINES) begin
      fail($sformatf("%s: %0d lines exceed the bench limit", path, lines));
    end
    for (int i = 0; i <= lines; i++) begin
      script_memory[i] = '1;
    end
    $readmemh(path, script_memory);
    if (lines > 0 && script_memory[lines - 1] === '1) begin
      fail($sformatf("%s has fewer than %0d lines", path, lines));
    end
    if (script_memory[lines] !== '1) begin
      fail($sformatf("%s has more than %0d lines", path, lines));
    end
    script_lines = lines;
  endtask

  function automatic int step_field(input int line, input int field);
    case (field)
      0: return int'(script_memory[line][63:60]);
      1: return int'(script_memory[line][59:40]);
      2: return int'(script_memory[line][39:20]);
      default: return int'(script_memory[line][19:0]);
    endcase
  endfunction

  // The pins change a quarter period after an edge, with valid high on both
  // ports when hold_valid is set. The drivers present the next phase's first
  // beats in the first cycle after release.
  task automatic script_core_reset(input int phase);
    if (phase <= 0 || phase >= phase_count) begin
      fail($sformatf("core reset continues with phase %0d of %0d", phase, phase_count));
    end
    @(posedge core_clk);
    #(core_quarter_ns);
    if (hold_valid && (pixel_in_valid !== 1'b1 || mode_info_valid !== 1'b1)) begin
      fail($sformatf("valid is low on a port as core_rst_n falls (pixel %b, mode info %b), the case did not arise",
                     pixel_in_valid, mode_info_valid));
    end
    core_rst_n = 1'b0;
    $display("core_rst_n falls at %.3f ns, after %0d input, %0d mode-info and %0d output beats", $realtime,
             pixel_next, mode_next, out_next);
    hold_reset();

    enter_phase(phase, phase_pixel[phase]);
    @(posedge core_clk);
    #(core_quarter_ns);
    core_rst_n = 1'b1;
    note_release(1'b1, pixel_next, mode_next);
  endtask

  task automatic script_entropy_reset(input int mode_beat);
    @(posedge entropy_clk);
    #(entropy_quarter_ns);
    if (hold_valid && mode_info_valid !== 1'b1) begin
      fail("mode_info_valid is low as entropy_rst_n falls, the case did not arise");
    end
    entropy_rst_n = 1'b0;
    $display("entropy_rst_n falls at %.3f ns, after %0d input, %0d mode-info and %0d output beats", $realtime,
             pixel_next, mode_next, out_next);
    hold_reset();

    mode_next = mode_beat;
    @(posedge entropy_clk);
    #(entropy_quarter_ns);
    entropy_rst_n = 1'b1;
    note_release(1'b0, -1, mode_next);
  endtask

  // The pin falls a quarter core period after the edge that takes pixel beat
  // pixel_beat, so the reset and that beat meet in one core cycle. The beat must
  // not have been taken before the step starts.
  task automatic script_entropy_reset_at(input int pixel_beat, input int mode_beat);
    wait (pixel_taken_ns[pixel_beat] >= 0.0);
    if ($realtime != pixel_taken_ns[pixel_beat]) begin
      fail($sformatf("pixel beat %0d was taken at %.3f ns, before the entropy reset step", pixel_beat,
                     pixel_taken_ns[pixel_beat]));
    end
    #(core_quarter_ns);
    entropy_rst_n = 1'b0;
    $display("entropy_rst_n falls at %.3f ns, %.3f ns after pixel beat %0d was taken, after %0d mode-info and %0d output beats",
             $realtime, $realtime - pixel_taken_ns[pixel_beat], pixel_beat, mode_next, out_next);
    hold_reset();

    mode_next = mode_beat;
    @(posedge entropy_clk);
    #(entropy_quarter_ns);
    entropy_rst_n = 1'b1;
    note_release(1'b0, -1, mode_next);
  endtask

  // Both pins fall together, and core_rst_n rises first. The pixel driver
  // presents the whole of the phase's input from the core release, while
  // entropy_rst_n is still low, and mode info waits for the next send step.
  task automatic script_both_reset(input int entropy_cycles, input int core_cycles, input int phase);
    real core_release_ns;

    if (phase <= 0 || phase >= phase_count) begin
      fail($sformatf("reset of both pins continues with phase %0d of %0d", phase, phase_count));
    end
    @(posedge core_clk);
    #(core_quarter_ns);
    core_rst_n    = 1'b0;
    entropy_rst_n = 1'b0;
    $display("both reset pins fall at %.3f ns, after %0d input, %0d mode-info and %0d output beats", $realtime,
             pixel_next, mode_next, out_next);
    repeat (entropy_cycles) @(posedge entropy_clk);

    enter_phase(phase, (phase + 1 < phase_count) ? phase_pixel[phase + 1] : counts[0]);
    @(posedge core_clk);
    #(core_quarter_ns);
    core_rst_n      = 1'b1;
    core_release_ns = $realtime;
    note_release(1'b1, pixel_next, mode_next);

    repeat (core_cycles) @(posedge core_clk);
    @(posedge entropy_clk);
    #(entropy_quarter_ns);
    entropy_rst_n = 1'b1;
    $display("entropy_rst_n rises %.2f core periods after core_rst_n, %0d pixel beats of the phase taken",
             ($realtime - core_release_ns) / core_period_ns, pixel_next - phase_pixel[phase]);
  endtask

  // Lead of a frame's start beat over its packet's first beat, from the
  // entropy_clk edge that took the one to the core_clk edge that took the
  // other. A frame is certain to pair from one cycle of each clock on, so a
  // shorter lead would not test that rule.
  task automatic report_lead(input int pixel_beat, input int mode_beat);
    real lead_ns;

    wait (pixel_taken_ns[pixel_beat] >= 0.0 && mode_taken_ns[mode_beat] >= 0.0);
    lead_ns = pixel_taken_ns[pixel_beat] - mode_taken_ns[mode_beat];
    $display("LEAD frame %0d: start beat %0d taken %.2f core periods (%.3f ns) after packet beat %0d",
             pixel_in_memory[pixel_beat][183:180], pixel_beat, lead_ns / core_period_ns, lead_ns, mode_beat);
    if (lead_ns < ENTROPY_PERIOD_NS + core_period_ns) begin
      fail($sformatf("lead of %.3f ns is under one entropy_clk and one core_clk period", lead_ns));
    end
  endtask

  // Drivers and checker at the first beats of a phase, pixels open to
  // pixel_limit and mode info held until the next send step
  task automatic enter_phase(input int phase, input int pixel_limit);
    pixel_next = phase_pixel[phase];
    pixel_stop = pixel_limit;
    mode_next  = phase_mode[phase];
    mode_stop  = phase_mode[phase];
    out_next   = phase_out[phase];
    out_unit   = phase_unit[phase];
  endtask

  task automatic note_release(input bit core, input int pixel_beat, input int mode_beat);
    if (resets_done == MAX_RESETS) begin
      fail("too many resets in the script");
    end
    reset_is_core[resets_done]    = core;
    reset_release_ns[resets_done] = $realtime;
    reset_pixel[resets_done]      = pixel_beat;
    reset_mode[resets_done]       = mode_beat;
    resets_done++;
  endtask

  // First accesses after each reset, in periods of the port's clock after release.
  // A case may send no mode info after a reset.
  task automatic report_releases();
    real   pixel_ns;
    real   mode_ns;
    string mode_note;

    for (int r = 0; r < resets_done; r++) begin
      if (reset_mode[r] < mode_stop) begin
        mode_ns = mode_taken_ns[reset_mode[r]];
        if (mode_ns < reset_release_ns[r]) begin
          fail($sformatf("mode-info beat %0d, the first after reset %0d, was not taken after the release",
                         reset_mode[r], r));
        end
        mode_note = $sformatf("first mode-info beat %.2f entropy periods later",
                              (mode_ns - reset_release_ns[r]) / ENTROPY_PERIOD_NS);
      end else begin
        mode_note = "no mode-info beat sent after it";
      end
      if (reset_is_core[r]) begin
        pixel_ns = pixel_taken_ns[reset_pixel[r]];
        if (pixel_ns < reset_release_ns[r]) begin
          fail($sformatf("pixel beat %0d, the first after reset %0d, was not taken after the release",
                         reset_pixel[r], r));
        end
        $display("core reset released at %.3f ns: first pixel beat taken %.2f core periods later, %s",
                 reset_release_ns[r], (pixel_ns - reset_release_ns[r]) / core_period_ns, mode_note);
      end else begin
        $display("entropy reset released at %.3f ns: %s", reset_release_ns[r], mode_note);
      end
    end
  endtask

  // Input beats 0 to beats - 1 must all be taken before the output unit ends
  task automatic taken_before(input int beats, input int unit);
    wait (out_unit > unit);
    if (pixel_taken_ns[beats - 1] < 0.0 || pixel_taken_ns[beats - 1] >= unit_last_ns[unit]) begin
      fail($sformatf("input beats 0 to %0d were not all taken before output unit %0d ended at %.3f ns, %s",
                     beats - 1, unit, unit_last_ns[unit], "the case did not arise"));
    end
    $display("input beats 0 to %0d taken by %.3f ns, before output unit %0d ended at %.3f ns (%0d core cycles later)",
             beats - 1, pixel_taken_ns[beats - 1], unit, unit_last_ns[unit],
             $rtoi((unit_last_ns[unit] - pixel_taken_ns[beats - 1]) / core_period_ns));
  endtask

  task automatic run_script();
    int step;
    int a;
    int b;

    for (int line = phase_count; line < script_lines; line++) begin
      step = step_field(line, 0);
      a    = step_field(line, 1);
      b    = step_field(line, 2);
      case (step)
        STEP_SEND: begin
          pixel_stop = a;
          mode_stop  = b;
          $display("core cycle %0d: input open to beat %0d, mode info to beat %0d (%0d and %0d taken)", core_cycle,
                   a, b, pixel_next, mode_next);
        end
        STEP_WAIT_IN: begin
          wait (pixel_next >= a && mode_next >= b);
        end
        STEP_WAIT_OUT: begin
          wait (out_next >= a);
        end
        STEP_DELAY: begin
          repeat (a) @(posedge core_clk);
        end
        STEP_CORE_RESET: begin
          script_core_reset(a);
        end
        STEP_ENTROPY_RESET: begin
          script_entropy_reset(a);
        end
        STEP_HOLD_VALID: begin
          hold_valid = (a != 0);
        end
        STEP_TAKEN_BEFORE: begin
          taken_before(a, b);
        end
        STEP_ENTROPY_RESET_AT: begin
          script_entropy_reset_at(a, b);
        end
        STEP_BOTH_RESET: begin
          script_both_reset(a, b, step_field(line, 3));
        end
        STEP_LEAD: begin
          report_lead(a, b);
        end
        default: begin
          fail($sformatf("script line %0d has step %0d", line, step));
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // superblock_cycles: mean core cycles between the last beats of consecutive
  // output units. engine_cycles: the longest span between the last beats of units
  // n and n + 4, which one engine filters back to back. Both skip the first 8
  // and the last 4 units. A frame too small for that window (narrow_rate has 8
  // units) skips only its first superblock row, which reads no line buffer.
  task automatic print_figures(input string rate_name, input bit with_engine);
    int first;
    int last;
    int longest;

    if (unit_count >= 16) begin
      first = 8;
      last  = unit_count - 5;
    end else begin
      first = first_frame_columns;
      last  = unit_count - 1;
    end
    if (last - first < 1) begin
      fail($sformatf("%0d output units are too few for %s", unit_count, rate_name));
    end

    $display("FIGURE %s %0d", rate_name,
             $rtoi(real'(unit_last_cycle[last] - unit_last_cycle[first]) / real'(last - first) + 0.5));

    if (with_engine) begin
      if (last - first < 4) begin
        fail($sformatf("%0d output units are too few for engine_cycles", unit_count));
      end
      longest = 0;
      for (int n = first; n + 4 <= last; n++) begin
        if (unit_last_cycle[n + 4] - unit_last_cycle[n] > longest) begin
          longest = unit_last_cycle[n + 4] - unit_last_cycle[n];
        end
      end
      $display("FIGURE engine_cycles %0d", longest);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int superblocks;
    int more_superblocks;
    int out_end;
    int phase1_out;
    int phase2_unit;
    int in_beats;
    int mode_beats;
    int out_beats;
    int after_in;
    int after_out;
    int wait_cycles;
    int phase_end;
    int phase_limit;
    int script_cycles = 0;
    int descriptor;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stress     = (test_name == "backpressure") || $test$plusargs("stress");
    descriptor = $fopen(case_file("script.hex"), "r");
    scripted   = (descriptor != 0);
    if (scripted) begin
      $fclose(descriptor);
    end
    foreach (pixel_taken_ns[i]) begin
      pixel_taken_ns[i] = -1.0;
    end
    foreach (mode_taken_ns[i]) begin
      mode_taken_ns[i] = -1.0;
    end

    // power-up reset: pins fall after time 0 so that every simulator sees an edge
    #(0.05);
    core_rst_n    = 1'b0;
    entropy_rst_n = 1'b0;
    $display("broom_lf_tb: test %s, core period %.3f ns, entropy period %.3f ns", test_name,
             core_period_ns, ENTROPY_PERIOD_NS);

    // load the case
    phase1_out  = 0;
    phase2_unit = 0;
    after_in    = 0;
    after_out   = 0;

    if (test_name == "core_reset") begin
      load_counts(8);
      load_pixel_in("phase1_pixel_in.hex", 0, counts[0]);
      load_mode_info("phase1_mode_info.hex", 0, counts[1]);
      load_expected("phase1_pixel_out.hex", 0, counts[2]);
      load_pixel_in("phase2_pixel_in.hex", counts[0], counts[3]);
      load_mode_info("phase2_mode_info.hex", counts[1], counts[4]);
      load_expected("phase2_pixel_out.hex", counts[2], counts[5]);
      after_in   = counts[6];
      after_out  = counts[7];
      phase1_out = counts[2];
      if (after_in == 0 || after_in >= counts[0]) begin
        fail($sformatf("reset point %0d is outside phase 1 (%0d beats)", after_in, counts[0]));
      end
      if (after_out == 0 || after_out >= counts[2]) begin
        fail($sformatf("reset point %0d is outside the phase 1 output (%0d beats)", after_out, counts[2]));
      end

      add_units(0, counts[0], 0, counts[2], out_end, superblocks);
      if (out_end < counts[2]) begin
        fail($sformatf("phase 1 frames give %0d output beats, phase1_pixel_out has %0d", out_end, counts[2]));
      end
      phase2_unit = unit_count;
      add_units(counts[0], counts[0] + counts[3], counts[2], MAX_OUT_BEATS, out_end, more_superblocks);
      if (out_end != counts[2] + counts[5]) begin
        fail($sformatf("phase 2 frames give %0d output beats, phase2_pixel_out has %0d",
                       out_end - counts[2], counts[5]));
      end
      superblocks += more_superblocks;
      in_beats   = after_in;
      mode_beats = counts[1];
      out_beats  = counts[2];

    end else if (test_name == "entropy_reset") begin
      load_counts(8);
      load_pixel_in("pixel_in.hex", 0, counts[0]);
      load_mode_info("phase1_mode_info.hex", 0, counts[1]);
      load_mode_info("phase2_mode_info.hex", counts[1], counts[2]);
      load_expected("pixel_out.hex", counts[5], counts[3]);
      variant_count = counts[4] + 1;
      variant_beats = counts[5];
      load_variants(variant_count, variant_beats);
      after_in  = counts[6];
      after_out = counts[7];
      if (after_out == 0 || after_out >= counts[5]) begin
        fail($sformatf("reset point %0d is outside the first frame's output (%0d beats)", after_out, counts[5]));
      end

      add_units(0, counts[0], 0, MAX_OUT_BEATS, out_end, superblocks);
      if (out_end != counts[5] + counts[3]) begin
        fail($sformatf("frames give %0d output beats, the case has %0d", out_end, counts[5] + counts[3]));
      end
      if (unit_end_beat[counts[4] - 1] != counts[5]) begin
        fail($sformatf("the first frame does not have %0d superblocks of %0d beats", counts[4], counts[5]));
      end
      in_beats   = counts[0];
      mode_beats = counts[1];
      out_beats  = counts[5] + counts[3];

    end else if (scripted) begin
      load_counts(8);
      load_pixel_in("pixel_in.hex", 0, counts[0]);
      load_mode_info("mode_info.hex", 0, counts[1]);
      load_expected("pixel_out.hex", 0, counts[2]);
      load_script(counts[3] + counts[4]);
      phase_count = counts[3];
      if (phase_count == 0 || phase_count > MAX_PHASES) begin
        fail($sformatf("%0d phases in the script", phase_count));
      end
      variant_first = counts[5];
      variant_beats = counts[6];
      variant_count = counts[7];
      if (variant_count > 0) begin
        load_variants(variant_count, variant_beats);
      end

      // Units of each phase; a phase cut by a core reset lists only the output
      // up to the next phase.
      superblocks = 0;
      for (int k = 0; k < phase_count; k++) begin
        if (step_field(k, 0) != STEP_PHASE) begin
          fail($sformatf("script line %0d is not a phase", k));
        end
        phase_pixel[k] = step_field(k, 1);
        phase_mode[k]  = step_field(k, 2);
        phase_out[k]   = step_field(k, 3);
      end
      for (int k = 0; k < phase_count; k++) begin
        phase_end      = (k + 1 < phase_count) ? phase_pixel[k + 1] : counts[0];
        phase_limit    = (k + 1 < phase_count) ? phase_out[k + 1] : counts[2];
        phase_unit[k]  = unit_count;
        add_units(phase_pixel[k], phase_end, phase_out[k], phase_limit, out_end, more_superblocks);
        if (out_end < phase_limit || (k + 1 == phase_count && out_end != counts[2])) begin
          fail($sformatf("phase %0d frames give %0d output beats, the case lists %0d", k, out_end - phase_out[k],
                         phase_limit - phase_out[k]));
        end
        superblocks += more_superblocks;
      end
      for (int line = phase_count; line < script_lines; line++) begin
        if (step_field(line, 0) == STEP_DELAY) begin
          script_cycles += step_field(line, 1);
        end
        if (step_field(line, 0) == STEP_CORE_RESET || step_field(line, 0) == STEP_ENTROPY_RESET
            || step_field(line, 0) == STEP_ENTROPY_RESET_AT) begin
          script_cycles += 2 * RESET_ENTROPY_CYCLES;
        end
        if (step_field(line, 0) == STEP_BOTH_RESET) begin
          script_cycles += 2 * step_field(line, 1) + step_field(line, 2);
        end
      end
      in_beats   = 0;
      mode_beats = 0;
      out_beats  = counts[2];

    end else begin
      load_counts(5);
      load_pixel_in("pixel_in.hex", 0, counts[0]);
      load_mode_info("mode_info.hex", 0, counts[1]);
      load_expected("pixel_out.hex", 0, counts[2]);
      add_units(0, counts[0], 0, MAX_OUT_BEATS, out_end, superblocks);
      if (out_end != counts[2]) begin
        fail($sformatf("frames give %0d output beats, pixel_out.hex has %0d", out_end, counts[2]));
      end
      if (superblocks != counts[3]) begin
        fail($sformatf("frames hold %0d superblocks, counts.hex says %0d", superblocks, counts[3]));
      end
      in_beats   = counts[0];
      mode_beats = counts[1];
      out_beats  = counts[2];
    end

    cycle_limit = 20000 + CYCLES_PER_SB * superblocks + script_cycles;
    if (stress) begin
      cycle_limit += 4 * out_end + STALL_CYCLES * (out_end / STALL_EVERY_BEATS + 1);
    end
    $display("case %s: %0d superblocks, %0d output beats, watchdog %0d core cycles", test_name, superblocks,
             out_end, cycle_limit);

    // release both domains and present the first beats at once
    hold_reset();
    pixel_stop = in_beats;
    mode_stop  = mode_beats;
    out_stop   = out_beats;
    setup_done = 1'b1;
    fork
      release_core_reset();
      release_entropy_reset();
    join

    if (scripted) begin
      run_script();
    end

    // core reset alone in mid-traffic
    if (test_name == "core_reset") begin
      wait (pixel_next == after_in && mode_next == mode_beats && out_next >= after_out);
      assert_core_reset();
      $display("core reset after %0d input beats, %0d of %0d phase-1 output beats seen", pixel_next,
               out_next, phase1_out);
      hold_reset();

      pixel_next = counts[0];
      pixel_stop = counts[0] + counts[3];
      out_next   = phase1_out;
      out_stop   = counts[2] + counts[5];
      out_unit   = phase2_unit;
      release_core_reset();
      mode_stop  = counts[1] + counts[4];
    end

    // entropy reset alone in mid-traffic
    if (test_name == "entropy_reset") begin
      wait (pixel_next >= after_in && mode_next == mode_beats && out_next >= after_out);
      assert_entropy_reset();
      $display("entropy reset after %0d input beats and %0d output beats", pixel_next, out_next);
      hold_reset();
      mode_stop = counts[1] + counts[2];
      release_entropy_reset();
    end

    // every beat out, every input taken
    wait (out_next == out_stop);
    wait_cycles = 0;
    while ((pixel_next != pixel_stop || mode_next != mode_stop) && wait_cycles < DRAIN_CYCLES) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    if (pixel_next != pixel_stop) begin
      fail($sformatf("all output arrived but only %0d of %0d pixel beats were taken", pixel_next, pixel_stop));
    end
    if (mode_next != mode_stop) begin
      fail($sformatf("all output arrived but only %0d of %0d mode-info beats were taken", mode_next, mode_stop));
    end

    // drain: nothing more may come out
    draining = 1'b1;
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    if (out_next != out_stop) begin
      fail($sformatf("%0d output beats instead of %0d", out_next, out_stop));
    end

    if (test_name == "workload") begin
      print_figures("superblock_cycles", 1'b1);
    end
    if (test_name == "narrow_rate") begin
      print_figures("narrow_superblock_cycles", 1'b0);
    end

    if (scripted) begin
      report_releases();
    end

    finished = 1'b1;
    $display("%0d output beats in %0d units checked, %0d core cycles", out_stop, unit_count, core_cycle);
    if (ready_faults > 0) begin
      fail($sformatf("%0d ready changes between clock edges, the first: %s", ready_faults, first_ready_fault));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
