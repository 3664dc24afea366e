// ============================================================================
// lf_engine_pins_tb.sv
// One filter engine driven at its pins against the model
// ============================================================================

`timescale 1ns / 1ps

module lf_engine_pins_tb;

  // ==========================================================================
  // Limits and timing
  // ==========================================================================

  localparam int    MAX_SUPERBLOCKS  = 32;
  localparam int    PIXEL_BEATS      = 384;
  localparam int    EDGE_BEATS       = 97;
  localparam int    STRIP_BEATS      = 96;
  localparam int    LINE_WORDS       = 27;
  localparam int    MAX_UNIT_BEATS   = 424;
  localparam string VECTORS          = "tests/unit/engine_pin_vectors";

  // A unit sender looks at ready again only this many cycles after its last beat
  localparam int    UNIT_SPACING     = 8;

  // Line-buffer words reach the pin 2 to 7 cycles after their request beat: up to
  // 2 cycles to the macro and at most 5 from the macro to the engine
  localparam int    LINE_DATA_MIN    = 2;
  localparam int    LINE_DATA_MAX    = 7;

  localparam int    RESET_CYCLES     = 12;
  localparam int    QUIET_CYCLES     = 400;
  localparam int    WATCHDOG_CYCLES  = 40000;
  localparam int    LIMIT_CYCLES     = 1500000;

  // Output ports with a ready, in the order of the stall tables
  localparam int    PIXEL_OUT        = 0;
  localparam int    LINE_REQUEST     = 1;
  localparam int    LINE_WRITE       = 2;
  localparam int    EAST_OUT         = 3;
  localparam int    WEST_OUT         = 4;
  localparam int    PORTS            = 5;

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n           = 1'b0;

  logic [159:0] pixel_in_data        = '0;
  logic         pixel_in_valid       = 1'b0;
  logic         pixel_in_ready;
  logic [63:0]  edge_in_data         = '0;
  logic         edge_in_valid        = 1'b0;
  logic         edge_in_ready;

  logic [159:0] pixel_out_data;
  logic         pixel_out_start;
  logic         pixel_out_last;
  logic [3:0]   pixel_out_frame;
  logic         pixel_out_valid;
  logic         pixel_out_ready      = 1'b0;

  logic [6:0]   line_request_column;
  logic [4:0]   line_request_word;
  logic         line_request_valid;
  logic         line_request_ready   = 1'b0;
  logic [239:0] line_data_data       = '0;
  logic         line_data_valid      = 1'b0;
  logic [6:0]   line_write_column;
  logic [4:0]   line_write_word;
  logic [239:0] line_write_data;
  logic         line_write_valid;
  logic         line_write_ready     = 1'b0;

  logic [79:0]  strip_west_in_data   = '0;
  logic         strip_west_in_valid  = 1'b0;
  logic         strip_west_in_ready;
  logic [79:0]  strip_west_out_data;
  logic         strip_west_out_valid;
  logic         strip_west_out_ready = 1'b0;
  logic [79:0]  strip_east_out_data;
  logic         strip_east_out_valid;
  logic         strip_east_out_ready = 1'b0;
  logic [79:0]  strip_east_in_data   = '0;
  logic         strip_east_in_valid  = 1'b0;
  logic         strip_east_in_ready;

  logic [broom_lf_pkg::ENGINE_SCAN_CHAINS-1:0] scan_out;

  lf_engine dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_enable          (1'b0),
    .test_mode            (1'b0),
    .scan_in              ('0),
    .scan_out             (scan_out),
    .pixel_in_data        (pixel_in_data),
    .pixel_in_valid       (pixel_in_valid),
    .pixel_in_ready       (pixel_in_ready),
    .edge_in_data         (edge_in_data),
    .edge_in_valid        (edge_in_valid),
    .edge_in_ready        (edge_in_ready),
    .pixel_out_data       (pixel_out_data),
    .pixel_out_start      (pixel_out_start),
    .pixel_out_last       (pixel_out_last),
    .pixel_out_frame      (pixel_out_frame),
    .pixel_out_valid      (pixel_out_valid),
    .pixel_out_ready      (pixel_out_ready),
    .line_request_column  (line_request_column),
    .line_request_word    (line_request_word),
    .line_request_valid   (line_request_valid),
    .line_request_ready   (line_request_ready),
    .line_data_data       (line_data_data),
    .line_data_valid      (line_data_valid),
    .line_write_column    (line_write_column),
    .line_write_word      (line_write_word),
    .line_write_data      (line_write_data),
    .line_write_valid     (line_write_valid),
    .line_write_ready     (line_write_ready),
    .strip_west_in_data   (strip_west_in_data),
    .strip_west_in_valid  (strip_west_in_valid),
    .strip_west_in_ready  (strip_west_in_ready),
    .strip_west_out_data  (strip_west_out_data),
    .strip_west_out_valid (strip_west_out_valid),
    .strip_west_out_ready (strip_west_out_ready),
    .strip_east_out_data  (strip_east_out_data),
    .strip_east_out_valid (strip_east_out_valid),
    .strip_east_out_ready (strip_east_out_ready),
    .strip_east_in_data   (strip_east_in_data),
    .strip_east_in_valid  (strip_east_in_valid),
    .strip_east_in_ready  (strip_east_in_ready)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [159:0] pixel_memory    [MAX_SUPERBLOCKS * PIXEL_BEATS];
  logic [63:0]  edge_memory     [MAX_SUPERBLOCKS * EDGE_BEATS];
  logic [164:0] unit_memory     [MAX_SUPERBLOCKS * MAX_UNIT_BEATS];
  logic [239:0] line_in_memory  [MAX_SUPERBLOCKS * LINE_WORDS];
  logic [239:0] line_out_memory [MAX_SUPERBLOCKS * LINE_WORDS];
  logic [79:0]  west_in_memory  [MAX_SUPERBLOCKS * STRIP_BEATS];
  logic [79:0]  west_out_memory [MAX_SUPERBLOCKS * STRIP_BEATS];
  logic [79:0]  east_out_memory [MAX_SUPERBLOCKS * STRIP_BEATS];
  logic [79:0]  east_in_memory  [MAX_SUPERBLOCKS * STRIP_BEATS];
  logic [31:0]  counts          [1];

  // Superblock table from the edge headers
  int superblocks;
  int unit_beats    [MAX_SUPERBLOCKS];
  int unit_base     [MAX_SUPERBLOCKS];
  int column        [MAX_SUPERBLOCKS];
  bit first_row     [MAX_SUPERBLOCKS];
  bit last_row      [MAX_SUPERBLOCKS];
  bit first_column  [MAX_SUPERBLOCKS];
  bit last_column   [MAX_SUPERBLOCKS];

  // Superblocks of each exchange, in superblock order
  int read_order    [MAX_SUPERBLOCKS];
  int write_order   [MAX_SUPERBLOCKS];
  int west_order    [MAX_SUPERBLOCKS];
  int east_order    [MAX_SUPERBLOCKS];
  int west_index_of [MAX_SUPERBLOCKS];
  int reads;
  int writes;
  int wests;
  int easts;

  // ==========================================================================
  // Run profile
  // ==========================================================================

  string       test_name;
  string       case_name;
  int unsigned random_state;
  real         period_ns = 0.909;

  // Per port: stall chance a cycle (per mille), short and long stall lengths, and the
  // share of long stalls (per mille)
  int stall_chance [PORTS];
  int stall_short  [PORTS];
  int stall_long   [PORTS];
  int stall_share  [PORTS];

  int input_gap;           // per mille of cycles without a beat on the input units
  int return_delay_min;    // cycles from the whole east strip to the start of its return
  int return_delay_max;
  int west_delay_min;      // cycles from the whole superblock to its west strip
  int west_delay_max;
  bit west_after_output;   // west strip waits for the previous unit's first output beat
  int west_period;         // cycles between west strip beats
  int west_pace_min;       // cycles between west strip beats until the return starts, 0 for none
  int west_pace_max;
  int west_speedup_max;    // cycles from the return's start to beats at west_period
  bit west_after_return;   // west strip waits for its superblock's return to start
  int return_period_min;   // cycles between returned strip beats, 1 for gaps at input_gap
  int return_period_max;
  bit busy_return;         // a return waits until the next superblock's strip is back
  int line_data_min;
  int line_data_max;
  int reset_unit;          // reset in this output unit, -1 for none
  int used_superblocks;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    $error("%s", message);
    $finish;
  endtask

  // Own generator, so that every simulator sees the same stalls
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int per_mille);
    return int'(next_random() % 32'd1000) < per_mille;
  endfunction

  task automatic set_stalls(input int port, input int per_mille, input int short_cycles,
                            input int long_cycles, input int long_share);
    stall_chance[port] = per_mille;
    stall_short[port]  = short_cycles;
    stall_long[port]   = long_cycles;
    stall_share[port]  = long_share;
  endtask

  task automatic set_profile();
    for (int port = 0; port < PORTS; port++) begin
      set_stalls(port, 0, 1, 1, 0);
    end
    input_gap         = 0;
    return_delay_min  = 4;
    return_delay_max  = 4;
    west_delay_min    = 0;
    west_delay_max    = 0;
    west_after_output = 1'b0;
    west_period       = 1;
    west_pace_min     = 0;
    west_pace_max     = 0;
    west_speedup_max  = 0;
    west_after_return = 1'b0;
    return_period_min = 1;
    return_period_max = 1;
    busy_return       = 1'b0;
    line_data_min     = LINE_DATA_MIN;
    line_data_max     = LINE_DATA_MIN;
    reset_unit        = -1;
    case (test_name)
      "stream": begin
      end
      "stall": begin
        for (int port = 0; port < PORTS; port++) begin
          set_stalls(port, 60, 12, 900, 40);
        end
        input_gap        = 300;
        return_delay_min = 0;
        return_delay_max = 600;
        west_delay_max   = 600;
        line_data_max    = LINE_DATA_MAX;
      end
      "long_stall": begin
        set_stalls(PIXEL_OUT, 4, 40, 3000, 500);
        set_stalls(LINE_REQUEST, 20, 30, 1500, 300);
        set_stalls(LINE_WRITE, 3, 20, 4000, 700);
        set_stalls(EAST_OUT, 10, 30, 2000, 500);
        set_stalls(WEST_OUT, 10, 30, 2000, 500);
        line_data_min = LINE_DATA_MAX;
        line_data_max = LINE_DATA_MAX;
      end
      "line_write_hold": begin
        // Writes stall for most of a superblock while the next one is processed
        set_stalls(LINE_WRITE, 30, 200, 5000, 600);
        set_stalls(PIXEL_OUT, 20, 3, 20, 0);
        line_data_max = LINE_DATA_MAX;
      end
      "busy": begin
        busy_return      = 1'b1;
        set_stalls(PIXEL_OUT, 30, 8, 60, 100);
        return_delay_max = 40;
        west_delay_max   = 40;
        input_gap        = 100;
      end
      "late_west": begin
        west_after_output = 1'b1;
        west_delay_min    = 0;
        west_delay_max    = 30;
        return_delay_min  = 100;
        return_delay_max  = 200;
      end
      "paced_west": begin
        west_after_output = 1'b1;
        west_delay_min    = 0;
        west_delay_max    = 10;
        west_period       = 2;
        return_delay_min  = 0;
        return_delay_max  = 0;
      end
      "reset": begin
        for (int port = 0; port < PORTS; port++) begin
          set_stalls(port, 30, 8, 100, 100);
        end
        input_gap     = 150;
        line_data_max = LINE_DATA_MAX;
        reset_unit    = 4;
      end
      "return_collision": begin
        // Seed 7 brings the west strip of superblock 4, at one beat every 2 cycles,
        // onto the bank of its returned strip, which comes at up to one beat a cycle
        // and must keep its bank.
        for (int port = 0; port < PORTS; port++) begin
          set_stalls(port, 60, 12, 900, 40);
        end
        input_gap         = 300;
        return_delay_min  = 0;
        return_delay_max  = 280;
        west_delay_max    = 600;
        west_after_output = 1'b1;
        west_period       = 2;
        line_data_max     = LINE_DATA_MAX;
      end
      "west_speedup": begin
        // Slow west beats until the returned strip starts, then one every 2 cycles,
        // against a return at one beat a cycle
        west_pace_min    = 30;
        west_pace_max    = 60;
        west_speedup_max = 12;
        west_period      = 2;
        return_delay_min = 0;
        return_delay_max = 0;
      end
      "paced_return": begin
        // West strip at one beat a cycle through a return at one beat every 2 or 3
        // cycles, started while the return is under way so that the two heads meet
        west_after_return = 1'b1;
        west_delay_max    = 40;
        return_delay_min  = 0;
        return_delay_max  = 0;
        return_period_min = 2;
        return_period_max = 3;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // ==========================================================================
  // Clock and set-up
  // ==========================================================================

  int cycle = 0;

  initial begin
    int  period_ps;
    real high_ns;
    real low_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    core_clk  = 1'b0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  function automatic string vector_file(input string name);
    return {VECTORS, "/", case_name, "/", name};
  endfunction

  task automatic load_vectors();
    int seed;
    int read_lines;
    int write_lines;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "frames";
    end
    seed = (test_name == "return_collision") ? 7 : 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    set_profile();

    counts[0] = '1;
    $readmemh(vector_file("counts.hex"), counts);
    if ($isunknown(counts[0]) || counts[0] == 0 || counts[0] > MAX_SUPERBLOCKS) begin
      fail($sformatf("%s gives no usable superblock count", vector_file("counts.hex")));
    end
    superblocks = int'(counts[0]);
    used_superblocks = superblocks;
    void'($value$plusargs("superblocks=%d", used_superblocks));
    if (used_superblocks < 1 || used_superblocks > superblocks) begin
      fail($sformatf("+superblocks=%0d outside 1..%0d", used_superblocks, superblocks));
    end

    $readmemh(vector_file("pixels.hex"), pixel_memory);
    $readmemh(vector_file("edges.hex"), edge_memory);
    $readmemh(vector_file("units.hex"), unit_memory);
    $readmemh(vector_file("line_in.hex"), line_in_memory);
    $readmemh(vector_file("line_out.hex"), line_out_memory);
    $readmemh(vector_file("west_in.hex"), west_in_memory);
    $readmemh(vector_file("west_out.hex"), west_out_memory);
    $readmemh(vector_file("east_out.hex"), east_out_memory);
    $readmemh(vector_file("east_in.hex"), east_in_memory);

    // Superblock table
    reads = 0;
    writes = 0;
    wests = 0;
    easts = 0;
    for (int n = 0; n < superblocks; n++) begin
      logic [63:0] header;

      header = edge_memory[n * EDGE_BEATS];
      if ($isunknown(header) || $isunknown(pixel_memory[n * PIXEL_BEATS + PIXEL_BEATS - 1])) begin
        fail($sformatf("vectors end before superblock %0d", n));
      end
      column[n]       = int'(header[6:0]);
      first_row[n]    = header[22];
      last_row[n]     = header[23];
      first_column[n] = header[24];
      last_column[n]  = header[25];
      unit_beats[n]   = 4 * ((first_row[n] ? 57 : 64) + (last_row[n] ? 7 : 0))
                      + 4 * ((first_row[n] ? 29 : 32) + (last_row[n] ? 3 : 0));
      unit_base[n]    = (n == 0) ? 0 : unit_base[n - 1] + unit_beats[n - 1];
      west_index_of[n] = -1;
      if (!first_row[n]) begin
        read_order[reads] = n;
        reads++;
      end
      if (!last_row[n]) begin
        write_order[writes] = n;
        writes++;
      end
      if (!first_column[n]) begin
        west_order[wests] = n;
        west_index_of[n]  = wests;
        wests++;
      end
      if (!last_column[n]) begin
        east_order[easts] = n;
        easts++;
      end
    end
    if ($isunknown(unit_memory[unit_base[superblocks - 1] + unit_beats[superblocks - 1] - 1])
        || (reads > 0 && $isunknown(line_in_memory[reads * LINE_WORDS - 1]))
        || (writes > 0 && $isunknown(line_out_memory[writes * LINE_WORDS - 1]))
        || (wests > 0 && $isunknown(west_out_memory[wests * STRIP_BEATS - 1]))
        || (easts > 0 && $isunknown(east_in_memory[easts * STRIP_BEATS - 1]))) begin
      fail("a vector file is shorter than the superblock table needs");
    end
    read_lines  = reads;
    write_lines = writes;
    $display("%s: %0d of %0d superblocks, %0d line reads, %0d line writes, %0d west and %0d east strips",
             test_name, used_superblocks, superblocks, read_lines, write_lines, wests, easts);
  endtask

  initial begin
    load_vectors();
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Superblocks of the phase; everything restarts after a reset
  int phase;
  int last_superblock;

  // Pixel and edge units
  int  load_next;
  int  pixel_beat;
  int  edge_beat;
  bit  load_open;
  int  load_last_launch;
  int  load_start_cycle [MAX_SUPERBLOCKS];
  int  load_done_cycle  [MAX_SUPERBLOCKS];

  // Output units
  int  out_next;
  int  out_beat;
  int  out_done_cycle [MAX_SUPERBLOCKS];

  // Line-buffer reads and writes
  int           read_next;
  int           read_word;
  int           write_next;
  int           write_word;
  int           write_done_cycle [MAX_SUPERBLOCKS];
  logic [239:0] answer_data [$];
  int           answer_due  [$];
  int           answer_last_due;

  // West strips: sent to the engine, then returned by it
  int  west_next;
  int  west_beat;
  bit  west_open;
  int  west_last_launch;
  int  west_wait_until;
  int  west_due;
  int  west_speedup_due;
  int  west_start_cycle [MAX_SUPERBLOCKS];
  int  west_back_next;
  int  west_back_beat;
  int  west_back_done   [MAX_SUPERBLOCKS];

  // East strips: received from the engine, then returned to it
  int  east_next;
  int  east_beat;
  int  east_done_cycle  [MAX_SUPERBLOCKS];
  int  east_back_due    [MAX_SUPERBLOCKS];
  int  return_next;
  int  return_beat;
  bit  return_open;
  int  return_last_launch;
  int  return_due;
  int  return_start_cycle [MAX_SUPERBLOCKS];

  // Ready copies and histories, index 0 the value seen at this edge
  bit  pixel_ready_copy;
  bit  west_ready_copy;
  bit  east_ready_copy;
  bit  ready_history [PORTS][3];
  bit  reset_history [3];
  int  stall_left    [PORTS];
  int  pixel_fall_due;
  int  west_fall_due;
  int  east_fall_due;

  int  reset_left;
  int  quiet;
  int  idle;
  bit  finishing;

  task automatic restart_phase();
    load_next        = 0;
    pixel_beat       = 0;
    edge_beat        = 0;
    load_open        = 1'b0;
    load_last_launch = -1000;
    out_next         = 0;
    out_beat         = 0;
    read_next        = 0;
    read_word        = 0;
    write_next       = 0;
    write_word       = 0;
    answer_data.delete();
    answer_due.delete();
    answer_last_due  = 0;
    west_next        = 0;
    west_beat        = 0;
    west_open        = 1'b0;
    west_last_launch = -1000;
    west_wait_until  = -1;
    west_due         = 0;
    west_speedup_due = -1;
    west_back_next   = 0;
    west_back_beat   = 0;
    east_next        = 0;
    east_beat        = 0;
    return_next      = 0;
    return_beat      = 0;
    return_open      = 1'b0;
    return_last_launch = -1000;
    return_due       = 0;
    pixel_fall_due   = -1;
    west_fall_due    = -1;
    east_fall_due    = -1;
    for (int n = 0; n < MAX_SUPERBLOCKS; n++) begin
      load_start_cycle[n]   = -1;
      load_done_cycle[n]    = -1;
      out_done_cycle[n]     = -1;
      write_done_cycle[n]   = -1;
      west_start_cycle[n]   = -1;
      west_back_done[n]     = -1;
      east_done_cycle[n]    = -1;
      east_back_due[n]      = -1;
      return_start_cycle[n] = -1;
    end
  endtask

  initial begin
    phase      = 0;
    reset_left = RESET_CYCLES;
    quiet      = 0;
    idle       = 0;
    finishing  = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      stall_left[port] = 0;
      for (int k = 0; k < 3; k++) begin
        ready_history[port][k] = 1'b0;
      end
    end
    for (int k = 0; k < 3; k++) begin
      reset_history[k] = 1'b0;
    end
    restart_phase();
  end

  // A superblock's buffer is free once its unit and its line-buffer writes have left
  function automatic bit freed_by(input int n, input int limit);
    if (out_done_cycle[n] < 0 || out_done_cycle[n] > limit) begin
      return 1'b0;
    end
    if (!last_row[n] && (write_done_cycle[n] < 0 || write_done_cycle[n] > limit)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic send_west_beat();
    strip_west_in_valid <= 1'b1;
    strip_west_in_data  <= west_in_memory[west_next * STRIP_BEATS + west_beat];
    if (west_beat == 0) begin
      west_start_cycle[west_order[west_next]] = cycle;
      west_fall_due = cycle + 3;
    end
    west_beat++;
    west_last_launch = cycle;
    if (west_pace_min > 0) begin
      west_due = cycle + ((west_speedup_due >= 0) ? west_period : pick(west_pace_min, west_pace_max));
    end
    if (west_beat == STRIP_BEATS) begin
      west_open = 1'b0;
      west_wait_until = -1;
      west_next++;
    end
  endtask

  function automatic bit stalled(input int port);
    if (stall_left[port] > 0) begin
      stall_left[port]--;
      return 1'b1;
    end
    if (chance(stall_chance[port])) begin
      stall_left[port] = chance(stall_share[port]) ? pick(stall_short[port], stall_long[port])
                                                   : pick(1, stall_short[port]);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Checks and drivers, one edge at a time
  // ==========================================================================

  // Every value below is the one the engine takes at this edge. Pins change with
  // nonblocking assignments, so the engine sees them from the next edge on.
  always @(posedge core_clk) begin
    bit running;
    bit any_beat;

    cycle <= cycle + 1;
    running  = (reset_left == 0);
    any_beat = pixel_out_valid || line_request_valid || line_write_valid
            || strip_east_out_valid || strip_west_out_valid;

    reset_history[2] = reset_history[1];
    reset_history[1] = reset_history[0];
    reset_history[0] = core_rst_n;
    for (int port = 0; port < PORTS; port++) begin
      ready_history[port][2] = ready_history[port][1];
      ready_history[port][1] = ready_history[port][0];
    end
    ready_history[PIXEL_OUT][0]    = pixel_out_ready;
    ready_history[LINE_REQUEST][0] = line_request_ready;
    ready_history[LINE_WRITE][0]   = line_write_ready;
    ready_history[EAST_OUT][0]     = strip_east_out_ready;
    ready_history[WEST_OUT][0]     = strip_west_out_ready;

    // ------------------------------------------------------------------------
    // Reset at the pins
    // ------------------------------------------------------------------------

    // The engine registers core_rst_n once; its ready outputs are low from the next
    // edge and its valid outputs from the one after.
    if (cycle >= 3) begin
      if (!reset_history[1] && (pixel_in_ready || edge_in_ready || strip_west_in_ready
                                || strip_east_in_ready)) begin
        fail("a ready output is high in the cycle after core_rst_n was low");
      end
      if (!reset_history[2] && any_beat) begin
        fail("a valid output is high two cycles after core_rst_n was low");
      end
    end

    if (running) begin

      // ----------------------------------------------------------------------
      // Output unit
      // ----------------------------------------------------------------------

      if (pixel_out_valid) begin
        if (!ready_history[PIXEL_OUT][2]) begin
          fail("pixel_out beat without ready two cycles before");
        end
        if (out_next >= last_superblock) begin
          fail("pixel_out beat after the last unit");
        end
        if (pixel_out_last !== (out_beat == unit_beats[out_next] - 1)) begin
          fail($sformatf("unit %0d beat %0d of %0d: pixel_out_last is %b", out_next, out_beat,
                         unit_beats[out_next], pixel_out_last));
        end
        if ({pixel_out_start, pixel_out_frame, pixel_out_data}
            !== unit_memory[unit_base[out_next] + out_beat]) begin
          fail($sformatf("unit %0d beat %0d: got %h expected %h", out_next, out_beat,
                         {pixel_out_start, pixel_out_frame, pixel_out_data},
                         unit_memory[unit_base[out_next] + out_beat]));
        end
        out_beat++;
        if (out_beat == unit_beats[out_next]) begin
          out_done_cycle[out_next] = cycle;
          out_next++;
          out_beat = 0;
        end
      end

      // ----------------------------------------------------------------------
      // Line-buffer reads
      // ----------------------------------------------------------------------

      if (line_request_valid) begin
        int n;
        int due;

        if (!ready_history[LINE_REQUEST][2]) begin
          fail("line_request beat without ready two cycles before");
        end
        if (read_next >= reads || read_order[read_next] >= last_superblock) begin
          fail("line_request beat with no superblock below the first row loaded");
        end
        n = read_order[read_next];
        if (load_start_cycle[n] < 0) begin
          fail($sformatf("line_request for superblock %0d before its units started", n));
        end
        if ((int'(line_request_column) != column[n]) || (int'(line_request_word) != read_word)) begin
          fail($sformatf("line_request column %0d word %0d, expected column %0d word %0d",
                         line_request_column, line_request_word, column[n], read_word));
        end
        due = cycle - 1 + pick(line_data_min, line_data_max);
        answer_last_due = (due > answer_last_due) ? due : answer_last_due + 1;
        answer_data.push_back(line_in_memory[read_next * LINE_WORDS + read_word]);
        answer_due.push_back(answer_last_due);
        read_word++;
        if (read_word == LINE_WORDS) begin
          read_word = 0;
          read_next++;
        end
      end

      // ----------------------------------------------------------------------
      // Line-buffer writes
      // ----------------------------------------------------------------------

      if (line_write_valid) begin
        int           n;
        logic [239:0] expected;
        logic [239:0] mask;

        if (!ready_history[LINE_WRITE][2]) begin
          fail("line_write beat without ready two cycles before");
        end
        if (write_next >= writes || write_order[write_next] >= last_superblock) begin
          fail("line_write beat with no superblock above the last row");
        end
        n = write_order[write_next];
        if ((int'(line_write_column) != column[n]) || (int'(line_write_word) != write_word)) begin
          fail($sformatf("line_write column %0d word %0d, expected column %0d word %0d",
                         line_write_column, line_write_word, column[n], write_word));
        end
        // Word 26 carries 16 pixels, and its upper 80 bits are not specified
        mask = (write_word == LINE_WORDS - 1) ? {80'd0, {160{1'b1}}} : '1;
        expected = line_out_memory[write_next * LINE_WORDS + write_word];
        if (((line_write_data ^ expected) & mask) !== '0) begin
          fail($sformatf("line_write superblock %0d word %0d: got %h expected %h", n, write_word,
                         line_write_data & mask, expected & mask));
        end
        write_word++;
        if (write_word == LINE_WORDS) begin
          write_done_cycle[n] = cycle;
          write_word = 0;
          write_next++;
        end
      end

      // ----------------------------------------------------------------------
      // Strip to the east
      // ----------------------------------------------------------------------

      if (strip_east_out_valid) begin
        int n;

        if (east_next >= easts || east_order[east_next] >= last_superblock) begin
          fail("strip_east_out beat from a superblock in the last column");
        end
        n = east_order[east_next];
        if ((east_beat == 0) && !ready_history[EAST_OUT][2]) begin
          fail("strip_east_out unit started without ready two cycles before");
        end
        if (strip_east_out_data !== east_out_memory[east_next * STRIP_BEATS + east_beat]) begin
          fail($sformatf("strip_east_out superblock %0d beat %0d: got %h expected %h", n, east_beat,
                         strip_east_out_data, east_out_memory[east_next * STRIP_BEATS + east_beat]));
        end
        east_beat++;
        if (east_beat == STRIP_BEATS) begin
          east_done_cycle[east_next] = cycle;
          east_back_due[east_next]   = cycle + pick(return_delay_min, return_delay_max);
          east_beat = 0;
          east_next++;
        end
      end

      // ----------------------------------------------------------------------
      // Strip returned to the west
      // ----------------------------------------------------------------------

      if (strip_west_out_valid) begin
        if (west_back_next >= west_next + int'(west_open)
            || (west_open && west_back_next == west_next && west_back_beat >= west_beat)) begin
          fail("strip_west_out beat ahead of the strip it returns");
        end
        if ((west_back_beat == 0) && !ready_history[WEST_OUT][2]) begin
          fail("strip_west_out unit started without ready two cycles before");
        end
        if (strip_west_out_data !== west_out_memory[west_back_next * STRIP_BEATS + west_back_beat]) begin
          fail($sformatf("strip_west_out superblock %0d beat %0d: got %h expected %h",
                         west_order[west_back_next], west_back_beat, strip_west_out_data,
                         west_out_memory[west_back_next * STRIP_BEATS + west_back_beat]));
        end
        west_back_beat++;
        if (west_back_beat == STRIP_BEATS) begin
          west_back_done[west_back_next] = cycle;
          west_back_beat = 0;
          west_back_next++;
        end
      end

      // ----------------------------------------------------------------------
      // Ready of the input units
      // ----------------------------------------------------------------------

      if (pixel_in_ready !== edge_in_ready) begin
        fail("pixel_in_ready and edge_in_ready differ");
      end

      // Ready falls two edges after the unit's first beat reaches the input register
      if (pixel_fall_due == cycle && pixel_in_ready) begin
        fail("pixel_in_ready still high two cycles after the first beat of a superblock");
      end
      if (west_fall_due == cycle && strip_west_in_ready) begin
        fail("strip_west_in_ready still high two cycles after the first beat of a strip");
      end
      if (east_fall_due == cycle && strip_east_in_ready) begin
        fail("strip_east_in_ready still high two cycles after the first beat of a returned strip");
      end

      // Ready only while a whole unit can be taken
      begin
        int held;
        int strips_owed;
        int returns_owed;

        held = 0;
        strips_owed = 0;
        returns_owed = 0;
        for (int n = 0; n < last_superblock; n++) begin
          if (load_start_cycle[n] >= 0 && load_start_cycle[n] <= cycle - 3 && !freed_by(n, cycle - 1)) begin
            held++;
          end
          if (load_done_cycle[n] >= 0 && load_done_cycle[n] <= cycle - 1) begin
            if (!first_column[n] && !(west_start_cycle[n] >= 0 && west_start_cycle[n] <= cycle - 3)) begin
              strips_owed++;
            end
            if (!last_column[n] && !(return_start_cycle[n] >= 0 && return_start_cycle[n] <= cycle - 3)) begin
              returns_owed++;
            end
          end
        end
        if (pixel_in_ready && held >= 2) begin
          fail("pixel_in_ready high while both buffers hold superblocks");
        end
        if (strip_west_in_ready && strips_owed == 0) begin
          fail("strip_west_in_ready high with no loaded superblock waiting for a strip");
        end
        if (strip_east_in_ready && returns_owed == 0) begin
          fail("strip_east_in_ready high with no superblock waiting for its returned strip");
        end
      end
    end

    // ------------------------------------------------------------------------
    // Drivers
    // ------------------------------------------------------------------------

    pixel_in_valid      <= 1'b0;
    edge_in_valid       <= 1'b0;
    strip_west_in_valid <= 1'b0;
    strip_east_in_valid <= 1'b0;
    line_data_valid     <= 1'b0;

    if (!running) begin
      reset_left--;
      core_rst_n          <= (reset_left == 0);
      pixel_out_ready     <= 1'b0;
      line_request_ready  <= 1'b0;
      line_write_ready    <= 1'b0;
      strip_east_out_ready <= 1'b0;
      strip_west_out_ready <= 1'b0;
      pixel_ready_copy     = 1'b0;
      west_ready_copy      = 1'b0;
      east_ready_copy      = 1'b0;
      last_superblock      = used_superblocks;
    end else begin

      // Output readies
      pixel_out_ready      <= !stalled(PIXEL_OUT);
      line_request_ready   <= !stalled(LINE_REQUEST);
      line_write_ready     <= !stalled(LINE_WRITE);
      strip_east_out_ready <= !stalled(EAST_OUT);
      strip_west_out_ready <= !stalled(WEST_OUT);

      // Line-buffer words in request order
      if (answer_due.size() != 0 && answer_due[0] <= cycle) begin
        line_data_valid <= 1'b1;
        line_data_data  <= answer_data.pop_front();
        void'(answer_due.pop_front());
      end

      // Superblock units open on the registered ready and then run to their end
      if (!load_open && load_next < last_superblock && pixel_ready_copy
          && cycle - load_last_launch > UNIT_SPACING) begin
        load_open  = 1'b1;
        pixel_beat = 0;
        edge_beat  = 0;
      end
      if (load_open) begin
        if (pixel_beat < PIXEL_BEATS && !chance(input_gap)) begin
          pixel_in_valid <= 1'b1;
          pixel_in_data  <= pixel_memory[load_next * PIXEL_BEATS + pixel_beat];
          pixel_beat++;
          load_last_launch = cycle;
        end
        if (edge_beat < EDGE_BEATS && !chance(input_gap)) begin
          edge_in_valid <= 1'b1;
          edge_in_data  <= edge_memory[load_next * EDGE_BEATS + edge_beat];
          edge_beat++;
          load_last_launch = cycle;
        end
        if (load_start_cycle[load_next] < 0 && load_last_launch == cycle) begin
          load_start_cycle[load_next] = cycle;
          pixel_fall_due = cycle + 3;
        end
        if (pixel_beat == PIXEL_BEATS && edge_beat == EDGE_BEATS) begin
          load_done_cycle[load_next] = cycle;
          load_open = 1'b0;
          load_next++;
        end
      end

      // West strips, in superblock order, once the superblock is in
      if (!west_open && west_next < wests && west_order[west_next] < last_superblock) begin
        int n;
        bit allowed;

        n = west_order[west_next];
        allowed = load_done_cycle[n] >= 0;
        if (allowed && west_after_output) begin
          allowed = (n == 0) || (out_next > n - 1) || (out_next == n - 1 && out_beat > 0);
        end
        if (allowed && west_after_return && !last_column[n]) begin
          allowed = return_start_cycle[n] >= 0;
        end
        if (allowed && west_wait_until < 0) begin
          west_wait_until = cycle + pick(west_delay_min, west_delay_max);
        end
        if (allowed && cycle >= west_wait_until && west_ready_copy
            && cycle - west_last_launch > UNIT_SPACING) begin
          west_open        = 1'b1;
          west_beat        = 0;
          west_due         = cycle;
          west_speedup_due = -1;
        end
      end
      if (west_open) begin
        if (west_pace_min > 0 ? cycle >= west_due
            : (west_period <= 1) ? !chance(input_gap) : (cycle % west_period == 0)) begin
          send_west_beat();
        end
      end

      // Returned east strips, each after the whole strip came out and a delay
      if (!return_open && return_next < east_next && east_back_due[return_next] <= cycle
          && east_ready_copy && cycle - return_last_launch > UNIT_SPACING) begin
        int n;
        bit allowed;

        n = east_order[return_next];
        allowed = 1'b1;
        // Held until the engine has taken and returned the next superblock's strip
        // from the west, as a busy east neighbour would
        if (busy_return && n + 1 < last_superblock && !first_column[n + 1]) begin
          allowed = west_back_done[west_index_of[n + 1]] >= 0;
        end
        if (allowed) begin
          return_open = 1'b1;
          return_beat = 0;
        end
      end
      if (return_open && ((return_period_max <= 1) ? !chance(input_gap) : cycle >= return_due)) begin
        if (return_period_max > 1) begin
          return_due = cycle + pick(return_period_min, return_period_max);
        end
        strip_east_in_valid <= 1'b1;
        strip_east_in_data  <= east_in_memory[return_next * STRIP_BEATS + return_beat];
        if (return_beat == 0) begin
          return_start_cycle[east_order[return_next]] = cycle;
          east_fall_due = cycle + 3;
        end
        return_beat++;
        return_last_launch = cycle;
        if (return_beat == STRIP_BEATS) begin
          return_open = 1'b0;
          return_next++;
        end
      end

      // Paced west strip speeds up once its superblock's return has started. With no
      // delay, its beat goes out at this edge, beside the return's first beat.
      if (west_open && west_pace_min > 0 && west_speedup_due < 0
          && return_start_cycle[west_order[west_next]] >= 0) begin
        west_speedup_due = return_start_cycle[west_order[west_next]] + pick(0, west_speedup_max);
        if (west_last_launch == cycle) begin
          west_due = (west_speedup_due > cycle + west_period) ? west_speedup_due : cycle + west_period;
        end else begin
          west_due = west_speedup_due;
          if (west_due <= cycle) begin
            send_west_beat();
          end
        end
      end

      pixel_ready_copy = pixel_in_ready;
      west_ready_copy  = strip_west_in_ready;
      east_ready_copy  = strip_east_in_ready;

      // Reset in mid-traffic, then the whole sequence again
      if (phase == 0 && reset_unit >= 0 && out_next == reset_unit && out_beat == 100) begin
        $display("core reset at cycle %0d in unit %0d", cycle, out_next);
        phase      = 1;
        reset_left = RESET_CYCLES;
        core_rst_n <= 1'b0;
        pixel_in_valid      <= 1'b0;
        edge_in_valid       <= 1'b0;
        strip_west_in_valid <= 1'b0;
        strip_east_in_valid <= 1'b0;
        line_data_valid     <= 1'b0;
        restart_phase();
      end
    end

    // ------------------------------------------------------------------------
    // End of run and watchdog
    // ------------------------------------------------------------------------

    idle = any_beat ? 0 : idle + 1;
    if (running && idle > WATCHDOG_CYCLES) begin
      fail($sformatf("no output beat for %0d cycles: unit %0d beat %0d, read %0d, write %0d, west %0d/%0d, east %0d/%0d",
                     WATCHDOG_CYCLES, out_next, out_beat, read_next, write_next, west_next,
                     west_back_next, east_next, return_next));
    end
    if (cycle > LIMIT_CYCLES) begin
      fail("cycle limit reached");
    end
    if (running && out_next == last_superblock && write_next == writes_in(last_superblock)
        && west_back_next == wests_in(last_superblock) && return_next == easts_in(last_superblock)
        && load_next == last_superblock) begin
      quiet++;
      if (quiet == QUIET_CYCLES) begin
        $display("%0d units, %0d line reads, %0d line writes, %0d strips each way in %0d cycles",
                 out_next, read_next, write_next, west_back_next, cycle);
        $display("BENCH PASS");
        $finish;
      end
    end
  end

  function automatic int writes_in(input int limit);
    int count;

    count = 0;
    for (int k = 0; k < writes; k++) begin
      if (write_order[k] < limit) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int wests_in(input int limit);
    int count;

    count = 0;
    for (int k = 0; k < wests; k++) begin
      if (west_order[k] < limit) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int easts_in(input int limit);
    int count;

    count = 0;
    for (int k = 0; k < easts; k++) begin
      if (east_order[k] < limit) begin
        count++;
      end
    end
    return count;
  endfunction

endmodule
