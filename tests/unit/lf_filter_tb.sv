// ============================================================================
// lf_filter_tb.sv
// Unit testbench of the filter datapath
// ============================================================================

`timescale 1ns / 1ps

module lf_filter_tb;

  import broom_lf_pkg::*;

  localparam int MAX_VECTORS = 8192;
  localparam int TAG_WIDTH   = 16;
  localparam int LINE_BITS   = 292;

  logic                 clk = 1'b0;
  logic                 reset = 1'b1;
  logic                 in_valid = 1'b0;
  logic [1:0]           in_length = '0;
  logic                 in_chroma = 1'b0;
  logic [5:0]           in_level = '0;
  logic [2:0]           in_sharpness = '0;
  logic [139:0]         in_pixels = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [139:0]         out_pixels;
  logic [TAG_WIDTH-1:0] out_tag;

  lf_filter #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (in_valid),
    .in_length    (in_length),
    .in_chroma    (in_chroma),
    .in_level     (in_level),
    .in_sharpness (in_sharpness),
    .in_pixels    (in_pixels),
    .in_tag       (in_tag),
    .out_valid    (out_valid),
    .out_pixels   (out_pixels),
    .out_tag      (out_tag)
  );

  always #0.4545 clk = ~clk;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [LINE_BITS-1:0] vectors [0:MAX_VECTORS];
  int                   vector_count;
  string                vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/unit/cases/lf_filter.hex";
    end
    $readmemh(vector_file, vectors);
    vector_count = int'(vectors[0]);
    if (vector_count < 1 || vector_count > MAX_VECTORS) begin
      $fatal(1, "lf_filter_tb: bad vector count %0d", vector_count);
    end
  end

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  // Every accepted vector is due exactly FILTER_LATENCY edges after the edge that took it
  longint cycle = 0;
  longint due_cycle [0:MAX_VECTORS];
  int     issued = 0;
  int     received = 0;
  int     passed = 0;
  int     failed = 0;
  int     next_expected = 1;
  int     tag_index;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset && in_valid) begin
      due_cycle[int'(in_tag)] <= cycle + longint'(FILTER_LATENCY);
    end
  end

  always @(negedge clk) begin
    if (reset && out_valid) begin
      $display("lf_filter_tb: out_valid high during reset");
      failed++;
    end
    if (!reset && out_valid) begin
      tag_index = int'(out_tag);
      received++;
      if (tag_index != next_expected || due_cycle[tag_index] != cycle - 1) begin
        $display("lf_filter_tb: tag %0d at cycle %0d, expected tag %0d due at %0d",
               out_tag, cycle - 1, next_expected, due_cycle[next_expected]);
        failed++;
      end else if (out_pixels != vectors[tag_index][139:0]) begin
        if (failed < 10) begin
          $display("lf_filter_tb: vector %0d mismatch", tag_index);
          $display("  length %0d chroma %0d level %0d sharpness %0d",
                   vectors[tag_index][291:290], vectors[tag_index][289], vectors[tag_index][288:283],
                   vectors[tag_index][282:280]);
          $display("  in       %h", vectors[tag_index][279:140]);
          $display("  expected %h", vectors[tag_index][139:0]);
          $display("  got      %h", out_pixels);
        end
        failed++;
      end else begin
        passed++;
      end
      next_expected = tag_index + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge, away from the edge that samples them
  task automatic drive(input int index);
    in_valid     = 1'b1;
    in_length    = vectors[index][291:290];
    in_chroma    = vectors[index][289];
    in_level     = vectors[index][288:283];
    in_sharpness = vectors[index][282:280];
    in_pixels    = vectors[index][279:140];
    in_tag       = TAG_WIDTH'(index);
  endtask

  task automatic idle();
    in_valid  = 1'b0;
    in_pixels = {14{10'(3 * $urandom_range(0, 341))}};
    in_tag    = TAG_WIDTH'($urandom);
  endtask

  int index;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Valid held high through reset must not come out
    repeat (3) @(negedge clk);
    drive(1);
    repeat (4) @(negedge clk);
    reset = 1'b0;
    idle();
    repeat (FILTER_LATENCY + 2) @(negedge clk);

    // First half back to back, second half with random gaps
    index = 1;
    while (index <= vector_count) begin
      if (index > vector_count / 2 && $urandom_range(0, 3) == 0) begin
        idle();
      end else begin
        drive(index);
        issued++;
        index++;
      end
      @(negedge clk);
    end
    idle();
    repeat (FILTER_LATENCY + 4) @(negedge clk);

    if (received != issued) begin
      $display("lf_filter_tb: %0d vectors issued, %0d received", issued, received);
      failed++;
    end
    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #(20 * MAX_VECTORS);
    $fatal(1, "lf_filter_tb: watchdog, %0d passed, %0d failed", passed, failed);
  end

endmodule
