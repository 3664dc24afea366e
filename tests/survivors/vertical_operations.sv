// ============================================================================
// vertical_operations.sv
// Operation index range of the vertical pass, for proof
// ============================================================================

// Each filter result of lf_vertical carries the index of its operation, and
// the merge takes pixel p from result window position 7 + p - 4 * index. The
// checks hold every index to 1..3, where pixel 6 stays inside the window.
// CONTROL lowers the bound on results to 2, which the pre-pass must break.

module vertical_operation_check (
  input logic       reset,
  input logic       filter_out_valid,
  input logic [2:0] result_index,
  input logic       op_valid,
  input logic [2:0] op_index,
  input logic [2:0] first_op,
  input logic [2:0] last_op
);

`ifdef CONTROL
  localparam logic [2:0] LAST_RESULT = 3'd2;
`else
  localparam logic [2:0] LAST_RESULT = 3'd3;
`endif

  always_comb begin
    if (!reset) begin
      assert (!filter_out_valid || (result_index >= 3'd1 && result_index <= LAST_RESULT));
      assert (!op_valid || (op_index >= first_op && op_index <= last_op
                            && first_op >= 3'd1 && last_op <= 3'd3));
    end
  end

endmodule

// Tag bits [26:24] hold the operation index
module filter_stage_check (
  input logic       reset,
  input logic       valid_0,
  input logic       valid_1,
  input logic       valid_2,
  input logic [2:0] index_0,
  input logic [2:0] index_1,
  input logic [2:0] index_2
);

  always_comb begin
    if (!reset) begin
      assert (!valid_0 || (index_0 >= 3'd1 && index_0 <= 3'd3));
      assert (!valid_1 || (index_1 >= 3'd1 && index_1 <= 3'd3));
      assert (!valid_2 || (index_2 >= 3'd1 && index_2 <= 3'd3));
    end
  end

endmodule

bind lf_vertical vertical_operation_check u_operation_check (
  .reset            (reset),
  .filter_out_valid (filter_out_valid),
  .result_index     (result_index),
  .op_valid         (op_valid),
  .op_index         (op_index),
  .first_op         (op_row.first_op),
  .last_op          (op_row.last_op)
);

bind lf_filter filter_stage_check u_stage_check (
  .reset   (reset),
  .valid_0 (valid_0),
  .valid_1 (valid_1),
  .valid_2 (valid_2),
  .index_0 (tag_0[26:24]),
  .index_1 (tag_1[26:24]),
  .index_2 (tag_2[26:24])
);

// Every input is free, so bank grants, read returns and starts come at any
// time. Only the reset follows the interface and lasts eight cycles.
module vertical_operations (
  input logic         clk,
  input logic         reset,
  input logic         test_mode,
  input logic         start,
  input logic         first_row,
  input logic         first_column,
  input logic         last_column,
  input logic [2:0]   sharpness,
  input logic         shared_done,
  input logic         return_done,
  input logic [3:0]   h_strip,
  input logic [6:0]   h_free_row,
  input logic         read_grant,
  input logic         read_valid,
  input logic [127:0] read_data,
  input logic         write_grant
);

  logic [3:0] cycles = 4'd0;

  always_ff @(posedge clk) begin
    if (cycles != 4'd8) begin
      cycles <= cycles + 4'd1;
    end
  end

  always_comb begin
    if (cycles != 4'd8) begin
      assume (reset);
    end
  end

  lf_vertical #(
    .TRANSPOSE_COLUMNS (8),
    .STRIP_INDEX_BITS  (4)
  ) u_vertical (
    .clk                  (clk),
    .reset                (reset),
    .test_mode            (test_mode),
    .start                (start),
    .first_row            (first_row),
    .first_column         (first_column),
    .last_column          (last_column),
    .sharpness            (sharpness),
    .shared_done          (shared_done),
    .return_done          (return_done),
    .h_strip              (h_strip),
    .h_free_row           (h_free_row),
    .read_request         (),
    .read_bank            (),
    .read_address         (),
    .read_grant           (read_grant),
    .read_valid           (read_valid),
    .read_data            (read_data),
    .write_request        (),
    .write_request_urgent (),
    .write_bank           (),
    .write_address        (),
    .write_data           (),
    .write_grant          (write_grant),
    .transpose_write      (),
    .transpose_row        (),
    .transpose_data       (),
    .v_strip              (),
    .v_written_row        (),
    .prepass_done         (),
    .done                 ()
  );

endmodule
