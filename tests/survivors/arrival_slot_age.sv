// ============================================================================
// arrival_slot_age.sv
// Age of the west arrivals' slot entries, for proof
// ============================================================================

// The engine runs with every unit cut out but the banks and the west
// arrivals, so each unit output and each partition input is free after one
// core reset. The checks hold each entry that can leave a slot of
// u_west_arrivals to the push of the cycle before. A slot that loads in every
// cycle holds that push too, so an enable stuck at 1 changes nothing that the
// queue delivers. CONTROL claims that no steered write takes slot 0, which
// must fail.
module arrival_slot_age
  import broom_lf_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_enable,
  input  logic                          test_mode,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  input  logic [159:0]                  pixel_in_data,
  input  logic                          pixel_in_valid,
  input  logic [63:0]                   edge_in_data,
  input  logic                          edge_in_valid,
  input  logic                          pixel_out_ready,
  input  logic                          line_request_ready,
  input  logic [239:0]                  line_data_data,
  input  logic                          line_data_valid,
  input  logic                          line_write_ready,
  input  logic [79:0]                   strip_west_in_data,
  input  logic                          strip_west_in_valid,
  input  logic                          strip_west_out_ready,
  input  logic                          strip_east_out_ready,
  input  logic [79:0]                   strip_east_in_data,
  input  logic                          strip_east_in_valid
);

  lf_engine dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_enable          (scan_enable),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (),
    .pixel_in_data        (pixel_in_data),
    .pixel_in_valid       (pixel_in_valid),
    .pixel_in_ready       (),
    .edge_in_data         (edge_in_data),
    .edge_in_valid        (edge_in_valid),
    .edge_in_ready        (),
    .pixel_out_data       (),
    .pixel_out_start      (),
    .pixel_out_last       (),
    .pixel_out_frame      (),
    .pixel_out_valid      (),
    .pixel_out_ready      (pixel_out_ready),
    .line_request_column  (),
    .line_request_word    (),
    .line_request_valid   (),
    .line_request_ready   (line_request_ready),
    .line_data_data       (line_data_data),
    .line_data_valid      (line_data_valid),
    .line_write_column    (),
    .line_write_word      (),
    .line_write_data      (),
    .line_write_valid     (),
    .line_write_ready     (line_write_ready),
    .strip_west_in_data   (strip_west_in_data),
    .strip_west_in_valid  (strip_west_in_valid),
    .strip_west_in_ready  (),
    .strip_west_out_data  (),
    .strip_west_out_valid (),
    .strip_west_out_ready (strip_west_out_ready),
    .strip_east_out_data  (),
    .strip_east_out_valid (),
    .strip_east_out_ready (strip_east_out_ready),
    .strip_east_in_data   (strip_east_in_data),
    .strip_east_in_valid  (strip_east_in_valid),
    .strip_east_in_ready  ()
  );

  // Core reset in the first two cycles
  logic [1:0] cycles = 2'd0;

  always_ff @(posedge core_clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  always_comb begin
    if (cycles != 2'd2) begin
      assume (!core_rst_n);
    end
  end

  // Queue state
  logic [2:0]  count;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic        to_slot;
  logic        pop_second;
  logic [89:0] push_data;
  logic [89:0] slot_zero;

  assign count         = dut.u_west_arrivals.count;
  assign read_pointer  = dut.u_west_arrivals.read_pointer;
  assign write_pointer = dut.u_west_arrivals.write_pointer;
  assign to_slot       = dut.u_west_arrivals.to_slot;
  assign pop_second    = dut.u_west_arrivals.pop_second;
  assign push_data     = dut.u_west_arrivals.push_data;
  assign slot_zero     = dut.u_west_arrivals.slots[0];

  // Push of the cycle before
  logic        pushed;
  logic [1:0]  pushed_pointer;
  logic [89:0] pushed_data;

  always_ff @(posedge core_clk) begin
    pushed         <= to_slot;
    pushed_pointer <= write_pointer;
    pushed_data    <= push_data;
  end

  // A slot entry can leave only while the queue holds two or more
  always_comb begin
    if (cycles == 2'd2) begin
      entry_age: assert (count < 3'd2 || (pushed && pushed_pointer == read_pointer));
      slot_zero_data: assert (count < 3'd2 || read_pointer != 2'd0 || slot_zero == pushed_data);
`ifdef CONTROL
      steered_zero: assert (!(pop_second && read_pointer == 2'd0));
`endif
    end
  end

endmodule
