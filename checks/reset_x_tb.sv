// ============================================================================
// reset_x_tb.sv
// Control outputs known after each reset, four states
// ============================================================================

`timescale 1ps/1ps

module reset_x_tb;

  localparam int CORE_PERIOD    = 909;
  localparam int ENTROPY_PERIOD = 1250;
  localparam int RESET_CYCLES   = 16;
  localparam int WATCH_CYCLES   = 300;

  logic core_clk = 1'b0;
  logic entropy_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic entropy_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(ENTROPY_PERIOD / 2) entropy_clk = !entropy_clk;

  // ==========================================================================
  // Top, idle with known inputs
  // ==========================================================================

  logic         top_pixel_in_ready;
  logic [159:0] top_pixel_out_data;
  logic         top_pixel_out_start;
  logic [3:0]   top_pixel_out_frame;
  logic         top_pixel_out_valid;
  logic         top_mode_info_ready;
  logic [111:0] top_scan_out;

  broom_lf u_top (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .entropy_clk     (entropy_clk),
    .entropy_rst_n   (entropy_rst_n),
    .pixel_in_data   (160'h0),
    .pixel_in_start  (1'b0),
    .pixel_in_frame  (4'h0),
    .pixel_in_size   (20'h0),
    .pixel_in_valid  (1'b0),
    .pixel_in_ready  (top_pixel_in_ready),
    .pixel_out_data  (top_pixel_out_data),
    .pixel_out_start (top_pixel_out_start),
    .pixel_out_frame (top_pixel_out_frame),
    .pixel_out_valid (top_pixel_out_valid),
    .pixel_out_ready (1'b1),
    .mode_info_data  (64'h0),
    .mode_info_valid (1'b0),
    .mode_info_ready (top_mode_info_ready),
    .scan_enable     (1'b0),
    .test_mode       (1'b0),
    .scan_in         (112'h0),
    .scan_out        (top_scan_out)
  );

  // ==========================================================================
  // Partition alone, on the core reset
  // ==========================================================================

  logic        engine_pixel_in_ready;
  logic        engine_edge_in_ready;
  logic        engine_pixel_out_start;
  logic        engine_pixel_out_last;
  logic        engine_pixel_out_valid;
  logic        engine_line_request_valid;
  logic        engine_line_write_valid;
  logic        engine_strip_west_in_ready;
  logic        engine_strip_west_out_valid;
  logic        engine_strip_east_out_valid;
  logic        engine_strip_east_in_ready;
  logic [23:0] engine_scan_out;

  lf_engine u_engine (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_enable          (1'b0),
    .test_mode            (1'b0),
    .scan_in              (24'h0),
    .scan_out             (engine_scan_out),
    .pixel_in_data        (160'h0),
    .pixel_in_valid       (1'b0),
    .pixel_in_ready       (engine_pixel_in_ready),
    .edge_in_data         (64'h0),
    .edge_in_valid        (1'b0),
    .edge_in_ready        (engine_edge_in_ready),
    .pixel_out_data       (),
    .pixel_out_start      (engine_pixel_out_start),
    .pixel_out_last       (engine_pixel_out_last),
    .pixel_out_frame      (),
    .pixel_out_valid      (engine_pixel_out_valid),
    .pixel_out_ready      (1'b1),
    .line_request_column  (),
    .line_request_word    (),
    .line_request_valid   (engine_line_request_valid),
    .line_request_ready   (1'b1),
    .line_data_data       (240'h0),
    .line_data_valid      (1'b0),
    .line_write_column    (),
    .line_write_word      (),
    .line_write_data      (),
    .line_write_valid     (engine_line_write_valid),
    .line_write_ready     (1'b1),
    .strip_west_in_data   (80'h0),
    .strip_west_in_valid  (1'b0),
    .strip_west_in_ready  (engine_strip_west_in_ready),
    .strip_west_out_data  (),
    .strip_west_out_valid (engine_strip_west_out_valid),
    .strip_west_out_ready (1'b1),
    .strip_east_out_data  (),
    .strip_east_out_valid (engine_strip_east_out_valid),
    .strip_east_out_ready (1'b1),
    .strip_east_in_data   (80'h0),
    .strip_east_in_valid  (1'b0),
    .strip_east_in_ready  (engine_strip_east_in_ready)
  );

  // ==========================================================================
  // Watch
  // ==========================================================================

  logic [115:0] top_controls;
  logic [34:0]  engine_controls;
  assign top_controls = {top_pixel_in_ready, top_pixel_out_start, top_pixel_out_valid, top_mode_info_ready,
                         top_scan_out};
  assign engine_controls = {engine_pixel_in_ready, engine_edge_in_ready, engine_pixel_out_start,
                            engine_pixel_out_last, engine_pixel_out_valid, engine_line_request_valid,
                            engine_line_write_valid, engine_strip_west_in_ready, engine_strip_west_out_valid,
                            engine_strip_east_out_valid, engine_strip_east_in_ready, engine_scan_out};

  localparam string TOP_NAMES [4] = '{"pixel_in_ready", "pixel_out_start", "pixel_out_valid", "mode_info_ready"};
  localparam string ENGINE_NAMES [11] = '{"pixel_in_ready", "edge_in_ready", "pixel_out_start", "pixel_out_last",
                                          "pixel_out_valid", "line_request_valid", "line_write_valid",
                                          "strip_west_in_ready", "strip_west_out_valid", "strip_east_out_valid",
                                          "strip_east_in_ready"};

  bit    watching;
  string phase;
  string unknown_names;
  int    unknown_cycles;
  int    watched_cycles;

  function automatic void note(string name);
    if (unknown_names.len() == 0) begin
      unknown_names = name;
    end else if (!has(unknown_names, name)) begin
      unknown_names = {unknown_names, ", ", name};
    end
  endfunction

  function automatic bit has(string list, string name);
    for (int i = 0; i + name.len() <= list.len(); i++) begin
      if (list.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Checked at the falling edge, away from the rising edge's updates
  always @(negedge core_clk) begin
    if (watching) begin
      watched_cycles++;
      if ($isunknown(top_controls) || $isunknown(engine_controls)) begin
        unknown_cycles++;
        for (int i = 0; i < 4; i++) begin
          if ($isunknown(top_controls[115 - i])) begin
            note({"broom_lf.", TOP_NAMES[i], " (", phase, ")"});
          end
        end
        if ($isunknown(top_scan_out)) begin
          note({"broom_lf.scan_out (", phase, ")"});
        end
        for (int i = 0; i < 11; i++) begin
          if ($isunknown(engine_controls[34 - i])) begin
            note({"lf_engine.", ENGINE_NAMES[i], " (", phase, ")"});
          end
        end
        if ($isunknown(engine_scan_out)) begin
          note({"lf_engine.scan_out (", phase, ")"});
        end
      end
    end
  end

  // One reset or both, held for the slower clock's cycles, then watched from
  // the last cycle of the reset on
  task automatic pulse(input string name, input bit core, input bit entropy);
    phase = name;
    @(negedge entropy_clk);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (entropy) begin
      entropy_rst_n = 1'b0;
    end
    repeat (RESET_CYCLES - 1) @(negedge entropy_clk);
    watching = 1'b1;
    @(negedge entropy_clk);
    core_rst_n = 1'b1;
    entropy_rst_n = 1'b1;
    repeat (WATCH_CYCLES) @(negedge core_clk);
    watching = 1'b0;
  endtask

  initial begin
    watching = 1'b0;
    unknown_cycles = 0;
    watched_cycles = 0;
    pulse("both resets", 1'b1, 1'b1);
    pulse("core reset", 1'b1, 1'b0);
    pulse("entropy reset", 1'b0, 1'b1);
    if (unknown_cycles != 0) begin
      $error("RESET FAIL: control outputs unknown in %0d of %0d cycles: %s", unknown_cycles, watched_cycles,
             unknown_names);
    end else begin
      $display("RESET PASS: control outputs known in all %0d cycles", watched_cycles);
    end
    $finish;
  end

endmodule
