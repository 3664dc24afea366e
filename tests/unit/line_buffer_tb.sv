// ============================================================================
// line_buffer_tb.sv
// Unit testbench of the line buffer and its arbiter
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Engine model: one partition's line-buffer ports
// ============================================================================

module line_engine_model #(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic [3:0]   others_done,
  output logic [6:0]   request_column,
  output logic [4:0]   request_word,
  output logic         request_valid,
  input  logic         request_ready,
  input  logic [239:0] data_in,
  input  logic         data_in_valid,
  output logic [6:0]   write_column,
  output logic [4:0]   write_word,
  output logic [239:0] write_data,
  output logic         write_valid,
  input  logic         write_ready
);

  // Jobs, filled in by the bench
  int          job_count;
  int          job_superblock [32];
  int          job_column     [32];
  bit          job_read       [32];
  bit          job_write      [32];
  int          job_source     [32];
  int          job_delay      [32];
  int          job_wait_for   [32];
  int          gap_percent;
  bit          pushed         [64];

  // Results
  int          words_checked;
  int          errors;
  int          latency_max;
  bit          done;

  // Macro-side timestamps of this engine's reads, from the bench monitor
  int          issue_cycle [$];
  int          cycle;

  typedef enum logic [2:0] {WAIT_START, READING, READ_DRAIN, WRITING, NEXT_JOB, FINISHED} state_t;

  state_t      state;
  int          job;
  int          countdown;
  int          words_sent;
  int          words_back;
  logic        request_ready_copy;
  logic        write_ready_copy;
  logic [239:0] port_data;
  logic        port_valid;
  int          expect_word [$];

  function automatic logic [239:0] pattern(int superblock, int column, int word);
    logic [239:0] value;
    logic [31:0]  seed;
    seed = 32'(superblock) * 32'h9E37_79B9 ^ 32'(column) * 32'h85EB_CA6B ^ 32'(word) * 32'hC2B2_AE35;
    for (int i = 0; i < 8; i++) begin
      seed = seed * 32'd1664525 + 32'd1013904223;
      value[30*i +: 30] = seed[31:2];
    end
    return value;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Port registers and ready copies, as in the partition
  always @(posedge clk) begin
    port_data          <= data_in;
    port_valid         <= reset ? 1'b0 : data_in_valid;
    request_ready_copy <= reset ? 1'b0 : request_ready;
    write_ready_copy   <= reset ? 1'b0 : write_ready;
  end

  // No ready may follow the last word of a column until the next column has
  // been opened, which takes the line buffer at least eight cycles.
  int read_tail;
  int write_tail;

  always @(posedge clk) begin
    if (reset || !enable) begin
      read_tail  <= 0;
      write_tail <= 0;
    end else begin
      if (request_valid && request_word == 5'd26) begin
        read_tail <= 1;
      end else if (read_tail != 0 && read_tail < 6) begin
        read_tail <= read_tail + 1;
      end
      if (write_valid && write_word == 5'd26) begin
        write_tail <= 1;
      end else if (write_tail != 0 && write_tail < 6) begin
        write_tail <= write_tail + 1;
      end
      if ((read_tail >= 1 && read_tail <= 5 && request_ready_copy)
          || (write_tail >= 1 && write_tail <= 5 && write_ready_copy)) begin
        errors <= errors + 1;
        $display("engine %0d: ready after the last word of a column", ENGINE);
      end
    end
  end

  // Read data check, in request order
  always @(posedge clk) begin
    if (!reset && port_valid) begin
      if (expect_word.size() == 0) begin
        errors <= errors + 1;
        $display("engine %0d: read data with no read outstanding", ENGINE);
      end else begin
        int word;
        int latency;
        word = expect_word.pop_front();
        if (issue_cycle.size() == 0) begin
          errors <= errors + 1;
          $display("engine %0d: read data without a macro access", ENGINE);
        end else begin
          latency = cycle - issue_cycle.pop_front();
          if (latency > latency_max) begin
            latency_max <= latency;
          end
        end
        if (port_data !== pattern(job_source[job], job_column[job], word)) begin
          errors <= errors + 1;
          $display("engine %0d: superblock %0d column %0d word %0d read wrong data",
                   ENGINE, job_superblock[job], job_column[job], word);
        end
        words_checked <= words_checked + 1;
        words_back    <= words_back + 1;
      end
    end
  end

  // Request and write launch
  always @(posedge clk) begin
    if (reset || !enable) begin
      state         <= WAIT_START;
      job           <= 0;
      countdown     <= 0;
      request_valid <= 1'b0;
      write_valid   <= 1'b0;
      done          <= 1'b0;
      words_sent    <= 0;
      words_back    <= 0;
    end else begin
      request_valid <= 1'b0;
      write_valid   <= 1'b0;
      case (state)
        WAIT_START: begin
          if (job >= job_count) begin
            state <= FINISHED;
          end else if (pushed[job_superblock[job]]) begin
            if (countdown >= job_delay[job]) begin
              countdown  <= 0;
              words_sent <= 0;
              words_back <= 0;
              state      <= job_read[job] ? READING : (job_write[job] ? WRITING : NEXT_JOB);
            end else begin
              countdown <= countdown + 1;
            end
          end
        end
        READING: begin
          if (request_ready_copy && $urandom_range(99) >= gap_percent) begin
            request_valid  <= 1'b1;
            request_column <= 7'(job_column[job]);
            request_word   <= 5'(words_sent);
            expect_word.push_back(words_sent);
            words_sent     <= words_sent + 1;
            if (words_sent == 26) begin
              state <= READ_DRAIN;
            end
          end
        end
        READ_DRAIN: begin
          if (words_back == 27) begin
            words_sent <= 0;
            state      <= job_write[job] ? WRITING : NEXT_JOB;
          end
        end
        WRITING: begin
          // A job may stop after word 2 until another engine is done, as an
          // engine waits for its strip to come back in the middle of a column.
          if (words_sent == 3 && job_wait_for[job] >= 0 && !others_done[job_wait_for[job]]) begin
            write_valid <= 1'b0;
          end else if (write_ready_copy && $urandom_range(99) >= gap_percent) begin
            write_valid  <= 1'b1;
            write_column <= 7'(job_column[job]);
            write_word   <= 5'(words_sent);
            write_data   <= pattern(job_superblock[job], job_column[job], words_sent);
            words_sent   <= words_sent + 1;
            if (words_sent == 26) begin
              state <= NEXT_JOB;
            end
          end
        end
        NEXT_JOB: begin
          job   <= job + 1;
          state <= WAIT_START;
        end
        default: begin
          done <= 1'b1;
        end
      endcase
    end
  end

endmodule

// ============================================================================
// Bench
// ============================================================================

module line_buffer_tb;

  logic              clk;
  logic              reset;
  logic              header_push;
  logic [6:0]        header_column;
  logic [1:0]        header_engine;
  logic              header_first_row;
  logic              header_last_row;
  logic              space;
  logic [3:0][6:0]   line_request_column;
  logic [3:0][4:0]   line_request_word;
  logic [3:0]        line_request_valid;
  logic [3:0]        line_request_ready;
  logic [3:0][239:0] line_data_data;
  logic [3:0]        line_data_valid;
  logic [3:0][6:0]   line_write_column;
  logic [3:0][4:0]   line_write_word;
  logic [3:0][239:0] line_write_data;
  logic [3:0]        line_write_valid;
  logic [3:0]        line_write_ready;
  logic              engines_enable;
  logic [3:0]        engines_done;

  int                passed;
  int                failed;
  int                latency_worst;
  int                cycle;

  initial clk = 1'b0;
  always #0.4545 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  line_buffer u_dut (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (1'b0),
    .header_push         (header_push),
    .header_column       (header_column),
    .header_engine       (header_engine),
    .header_first_row    (header_first_row),
    .header_last_row     (header_last_row),
    .space               (space),
    .line_request_column (line_request_column),
    .line_request_word   (line_request_word),
    .line_request_valid  (line_request_valid),
    .line_request_ready  (line_request_ready),
    .line_data_data      (line_data_data),
    .line_data_valid     (line_data_valid),
    .line_write_column   (line_write_column),
    .line_write_word     (line_write_word),
    .line_write_data     (line_write_data),
    .line_write_valid    (line_write_valid),
    .line_write_ready    (line_write_ready)
  );

  line_engine_model #(.ENGINE(0)) u_engine0 (
    .clk (clk), .reset (reset), .enable (engines_enable), .others_done (engines_done),
    .request_column (line_request_column[0]), .request_word (line_request_word[0]),
    .request_valid (line_request_valid[0]), .request_ready (line_request_ready[0]),
    .data_in (line_data_data[0]), .data_in_valid (line_data_valid[0]),
    .write_column (line_write_column[0]), .write_word (line_write_word[0]),
    .write_data (line_write_data[0]), .write_valid (line_write_valid[0]),
    .write_ready (line_write_ready[0]));

  line_engine_model #(.ENGINE(1)) u_engine1 (
    .clk (clk), .reset (reset), .enable (engines_enable), .others_done (engines_done),
    .request_column (line_request_column[1]), .request_word (line_request_word[1]),
    .request_valid (line_request_valid[1]), .request_ready (line_request_ready[1]),
    .data_in (line_data_data[1]), .data_in_valid (line_data_valid[1]),
    .write_column (line_write_column[1]), .write_word (line_write_word[1]),
    .write_data (line_write_data[1]), .write_valid (line_write_valid[1]),
    .write_ready (line_write_ready[1]));

  line_engine_model #(.ENGINE(2)) u_engine2 (
    .clk (clk), .reset (reset), .enable (engines_enable), .others_done (engines_done),
    .request_column (line_request_column[2]), .request_word (line_request_word[2]),
    .request_valid (line_request_valid[2]), .request_ready (line_request_ready[2]),
    .data_in (line_data_data[2]), .data_in_valid (line_data_valid[2]),
    .write_column (line_write_column[2]), .write_word (line_write_word[2]),
    .write_data (line_write_data[2]), .write_valid (line_write_valid[2]),
    .write_ready (line_write_ready[2]));

  line_engine_model #(.ENGINE(3)) u_engine3 (
    .clk (clk), .reset (reset), .enable (engines_enable), .others_done (engines_done),
    .request_column (line_request_column[3]), .request_word (line_request_word[3]),
    .request_valid (line_request_valid[3]), .request_ready (line_request_ready[3]),
    .data_in (line_data_data[3]), .data_in_valid (line_data_valid[3]),
    .write_column (line_write_column[3]), .write_word (line_write_word[3]),
    .write_data (line_write_data[3]), .write_valid (line_write_valid[3]),
    .write_ready (line_write_ready[3]));

  assign engines_done = {u_engine3.done, u_engine2.done, u_engine1.done, u_engine0.done};

  // ==========================================================================
  // Macro access monitor
  // ==========================================================================

  // Sampled between edges: a read whose wrapper register is set now is taken
  // by its macro at the next edge, and the engine model counts from there.
  logic [12:0] macro_read;

  for (genvar b = 0; b < 13; b++) begin : g_monitor
    assign macro_read[b] = u_dut.u_banks.g_bank[b].u_sram.u_port.macro_enable
                        && !u_dut.u_banks.g_bank[b].u_sram.u_port.macro_write;
  end

  always @(negedge clk) begin
    if (!reset && macro_read != '0) begin
      case (u_dut.u_banks.macro_engine)
        2'd0: u_engine0.issue_cycle.push_back(u_engine0.cycle + 1);
        2'd1: u_engine1.issue_cycle.push_back(u_engine1.cycle + 1);
        2'd2: u_engine2.issue_cycle.push_back(u_engine2.cycle + 1);
        default: u_engine3.issue_cycle.push_back(u_engine3.cycle + 1);
      endcase
    end
  end

  // Ready must be low in every cycle of the reset
  int ready_in_reset;

  // Grants go to one engine a cycle, so at most one word reaches the port
  // registers a cycle, and only for a column that is open to its engine.
  int port_faults;

  always @(negedge clk) begin
    if (!reset && ($countones(u_dut.arrival) > 1 || (u_dut.arrival & ~u_dut.open) != '0)) begin
      port_faults <= port_faults + 1;
      $display("two words or a word for a closed column at cycle %0d: arrival %b open %b",
               cycle, u_dut.arrival, u_dut.open);
    end
  end

  always @(negedge clk) begin
    if (reset && (line_request_ready != '0 || line_write_ready != '0)) begin
      ready_in_reset <= ready_in_reset + 1;
    end
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Superblocks in dispatch order
  int sb_count;
  int sb_engine [64];
  int sb_column [64];
  bit sb_read   [64];
  bit sb_write  [64];
  int sb_delay  [64];
  int sb_wait   [64];

  task automatic clear_scenario();
    sb_count = 0;
  endtask

  task automatic add_superblock(int engine, int column, bit read, bit write, int delay);
    sb_engine[sb_count] = engine;
    sb_column[sb_count] = column;
    sb_read[sb_count]   = read;
    sb_write[sb_count]  = write;
    sb_delay[sb_count]  = delay;
    sb_wait[sb_count]   = -1;
    sb_count++;
  endtask

  // A frame of width x height superblocks; engines take superblock n mod 4.
  task automatic add_frame(int width, int height, ref int next_engine, input int max_delay);
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < width; column++) begin
        add_superblock(next_engine, column, row != 0, row != height - 1,
                       $urandom_range(max_delay));
        next_engine = (next_engine + 1) % 4;
      end
    end
  endtask

  function automatic int expected_source(int sb);
    for (int s = sb - 1; s >= 0; s--) begin
      if (sb_column[s] == sb_column[sb] && sb_write[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  task automatic load_engine(int engine, int gap_percent);
    int n;
    n = 0;
    for (int s = 0; s < sb_count; s++) begin
      if (sb_engine[s] == engine) begin
        case (engine)
          0: begin
            u_engine0.job_superblock[n] = s; u_engine0.job_column[n] = sb_column[s];
            u_engine0.job_read[n] = sb_read[s]; u_engine0.job_write[n] = sb_write[s];
            u_engine0.job_source[n] = expected_source(s); u_engine0.job_delay[n] = sb_delay[s];
            u_engine0.job_wait_for[n] = sb_wait[s];
          end
          1: begin
            u_engine1.job_superblock[n] = s; u_engine1.job_column[n] = sb_column[s];
            u_engine1.job_read[n] = sb_read[s]; u_engine1.job_write[n] = sb_write[s];
            u_engine1.job_source[n] = expected_source(s); u_engine1.job_delay[n] = sb_delay[s];
            u_engine1.job_wait_for[n] = sb_wait[s];
          end
          2: begin
            u_engine2.job_superblock[n] = s; u_engine2.job_column[n] = sb_column[s];
            u_engine2.job_read[n] = sb_read[s]; u_engine2.job_write[n] = sb_write[s];
            u_engine2.job_source[n] = expected_source(s); u_engine2.job_delay[n] = sb_delay[s];
            u_engine2.job_wait_for[n] = sb_wait[s];
          end
          default: begin
            u_engine3.job_superblock[n] = s; u_engine3.job_column[n] = sb_column[s];
            u_engine3.job_read[n] = sb_read[s]; u_engine3.job_write[n] = sb_write[s];
            u_engine3.job_source[n] = expected_source(s); u_engine3.job_delay[n] = sb_delay[s];
            u_engine3.job_wait_for[n] = sb_wait[s];
          end
        endcase
        n++;
      end
    end
    case (engine)
      0: begin u_engine0.job_count = n; u_engine0.gap_percent = gap_percent; end
      1: begin u_engine1.job_count = n; u_engine1.gap_percent = gap_percent; end
      2: begin u_engine2.job_count = n; u_engine2.gap_percent = gap_percent; end
      default: begin u_engine3.job_count = n; u_engine3.gap_percent = gap_percent; end
    endcase
  endtask

  task automatic mark_pushed(int sb);
    u_engine0.pushed[sb] = 1'b1;
    u_engine1.pushed[sb] = 1'b1;
    u_engine2.pushed[sb] = 1'b1;
    u_engine3.pushed[sb] = 1'b1;
  endtask

  task automatic clear_results();
    for (int s = 0; s < 64; s++) begin
      u_engine0.pushed[s] = 1'b0;
      u_engine1.pushed[s] = 1'b0;
      u_engine2.pushed[s] = 1'b0;
      u_engine3.pushed[s] = 1'b0;
    end
    u_engine0.words_checked = 0; u_engine0.errors = 0; u_engine0.latency_max = 0;
    u_engine1.words_checked = 0; u_engine1.errors = 0; u_engine1.latency_max = 0;
    u_engine2.words_checked = 0; u_engine2.errors = 0; u_engine2.latency_max = 0;
    u_engine3.words_checked = 0; u_engine3.errors = 0; u_engine3.latency_max = 0;
    u_engine0.issue_cycle.delete(); u_engine0.expect_word.delete();
    u_engine1.issue_cycle.delete(); u_engine1.expect_word.delete();
    u_engine2.issue_cycle.delete(); u_engine2.expect_word.delete();
    u_engine3.issue_cycle.delete(); u_engine3.expect_word.delete();
    ready_in_reset = 0;
    port_faults    = 0;
  endtask

  // Reset, push the superblocks in order as the dispatcher would, run to the end
  task automatic run_scenario(string name, int gap_percent, int push_gap);
    int expected_words;
    int checked;
    int errors;
    int latency;
    int start;
    bit timed_out;

    clear_results();
    for (int e = 0; e < 4; e++) begin
      load_engine(e, gap_percent);
    end
    expected_words = 0;
    for (int s = 0; s < sb_count; s++) begin
      expected_words += sb_read[s] ? 27 : 0;
    end

    engines_enable <= 1'b0;
    reset          <= 1'b1;
    header_push    <= 1'b0;
    repeat (6) @(posedge clk);
    reset          <= 1'b0;
    @(posedge clk);
    engines_enable <= 1'b1;

    // Dispatcher: one header every push_gap cycles, stalled by a full queue
    for (int s = 0; s < sb_count; s++) begin
      repeat (push_gap) @(posedge clk);
      while (!space) @(posedge clk);
      header_push      <= 1'b1;
      header_column    <= 7'(sb_column[s]);
      header_engine    <= 2'(sb_engine[s]);
      header_first_row <= !sb_read[s];
      header_last_row  <= !sb_write[s];
      @(posedge clk);
      header_push      <= 1'b0;
      mark_pushed(s);
    end

    start = cycle;
    timed_out = 1'b0;
    while (!(u_engine0.done && u_engine1.done && u_engine2.done && u_engine3.done)) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        timed_out = 1'b1;
        break;
      end
    end
    repeat (20) @(posedge clk);

    checked = u_engine0.words_checked + u_engine1.words_checked
            + u_engine2.words_checked + u_engine3.words_checked;
    errors  = u_engine0.errors + u_engine1.errors + u_engine2.errors + u_engine3.errors;
    latency = u_engine0.latency_max;
    if (u_engine1.latency_max > latency) latency = u_engine1.latency_max;
    if (u_engine2.latency_max > latency) latency = u_engine2.latency_max;
    if (u_engine3.latency_max > latency) latency = u_engine3.latency_max;
    if (latency > latency_worst) latency_worst = latency;

    if (!timed_out && errors == 0 && checked == expected_words && ready_in_reset == 0
        && port_faults == 0) begin
      passed++;
      $display("PASS %s: %0d words read back, longest read %0d cycles, %0d cycles",
               name, checked, latency, cycle - start);
    end else begin
      failed++;
      $display("FAIL %s: %0d of %0d words read back, %0d errors, timeout %0d, ready in reset %0d, port faults %0d",
               name, checked, expected_words, errors, timed_out, ready_in_reset, port_faults);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    int next_engine;

    passed         = 0;
    failed         = 0;
    latency_worst  = 0;
    reset          = 1'b1;
    engines_enable = 1'b0;
    header_push    = 1'b0;

    // Reads waiting for writes: the reader starts at once, the writer late
    clear_scenario();
    add_superblock(0, 5, 1'b0, 1'b1, 400);
    add_superblock(1, 5, 1'b1, 1'b0, 0);
    add_superblock(2, 6, 1'b0, 1'b1, 0);
    add_superblock(3, 6, 1'b1, 1'b0, 0);
    run_scenario("read_waits_for_write", 0, 2);

    // Used words written again with other data and read back
    clear_scenario();
    add_superblock(0, 119, 1'b0, 1'b1, 0);
    add_superblock(1, 119, 1'b1, 1'b1, 0);
    add_superblock(2, 119, 1'b1, 1'b1, 0);
    add_superblock(3, 119, 1'b1, 1'b1, 0);
    add_superblock(0, 119, 1'b1, 1'b0, 0);
    add_superblock(1, 0, 1'b0, 1'b1, 0);
    add_superblock(2, 0, 1'b1, 1'b0, 0);
    run_scenario("rewrite_used_words", 0, 2);

    // Narrow frames: a one-column frame whose later rows ask first, then a
    // wider frame whose first row must wait for the last read of column 0
    clear_scenario();
    add_superblock(0, 0, 1'b0, 1'b1, 900);
    add_superblock(1, 0, 1'b1, 1'b1, 600);
    add_superblock(2, 0, 1'b1, 1'b1, 300);
    add_superblock(3, 0, 1'b1, 1'b0, 0);
    add_superblock(0, 0, 1'b0, 1'b1, 0);
    add_superblock(1, 1, 1'b0, 1'b1, 0);
    add_superblock(2, 0, 1'b1, 1'b0, 0);
    add_superblock(3, 1, 1'b1, 1'b0, 0);
    run_scenario("narrow_frame_order", 0, 2);

    // A writer that stops in the middle of a column until a reader of another
    // column is done must not hold up the write that reader waits for
    clear_scenario();
    add_superblock(0, 3, 1'b0, 1'b1, 0);
    add_superblock(1, 4, 1'b0, 1'b1, 300);
    add_superblock(2, 4, 1'b1, 1'b0, 0);
    add_superblock(3, 3, 1'b1, 1'b0, 0);
    sb_wait[0] = 2;
    run_scenario("write_stall_mid_column", 0, 2);

    // Frames one, two and three superblocks wide back to back
    clear_scenario();
    next_engine = 0;
    add_frame(1, 4, next_engine, 200);
    add_frame(2, 3, next_engine, 200);
    add_frame(3, 3, next_engine, 200);
    add_frame(1, 2, next_engine, 200);
    run_scenario("narrow_frames_random", 30, 3);

    // Wide frames with random gaps on every port
    clear_scenario();
    next_engine = 0;
    add_frame(6, 3, next_engine, 100);
    add_frame(5, 2, next_engine, 100);
    run_scenario("wide_frames_random", 50, 20);

    // Back-to-back requests on all four engines
    clear_scenario();
    next_engine = 0;
    add_frame(4, 4, next_engine, 0);
    run_scenario("full_rate", 0, 1);

    // Read latency from the macro to the engine's port register
    if (latency_worst <= 5 && latency_worst > 0) begin
      passed++;
      $display("PASS read_latency: at most %0d cycles from the macro to the port register", latency_worst);
    end else begin
      failed++;
      $display("FAIL read_latency: %0d cycles from the macro to the port register", latency_worst);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
