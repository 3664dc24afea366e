// ============================================================================
// line_buffer.sv
// Rows above each superblock column, shared by four engines
// ============================================================================

module line_buffer (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_mode,

  // superblock headers in dispatch order
  input  logic              header_push,
  input  logic [6:0]        header_column,
  input  logic [1:0]        header_engine,
  input  logic              header_first_row,
  input  logic              header_last_row,
  output logic              space,

  // partition pins
  input  logic [3:0][6:0]   line_request_column,
  input  logic [3:0][4:0]   line_request_word,
  input  logic [3:0]        line_request_valid,
  output logic [3:0]        line_request_ready,
  output logic [3:0][239:0] line_data_data,
  output logic [3:0]        line_data_valid,
  input  logic [3:0][6:0]   line_write_column,
  input  logic [3:0][4:0]   line_write_word,
  input  logic [3:0][239:0] line_write_data,
  input  logic [3:0]        line_write_valid,
  output logic [3:0]        line_write_ready
);

  localparam int COLUMN_WORDS = broom_lf_pkg::LINE_WORDS_PER_COLUMN;

  // ==========================================================================
  // Port registers under the partitions
  // ==========================================================================

  logic [3:0]        read_port_valid;
  logic [3:0][6:0]   read_port_column;
  logic [3:0][4:0]   read_port_word;
  logic [3:0]        write_port_valid;
  logic [3:0][6:0]   write_port_column;
  logic [3:0][4:0]   write_port_word;
  logic [3:0][239:0] write_port_data;
  logic [7:0]        grant;

  for (genvar k = 0; k < 4; k++) begin : g_port
    always_ff @(posedge clk) begin
      if (reset) begin
        read_port_valid[k]  <= 1'b0;
        write_port_valid[k] <= 1'b0;
      end else begin
        read_port_valid[k]  <= line_request_valid[k];
        write_port_valid[k] <= line_write_valid[k];
      end
    end

    // The data registers load every cycle. Their enable would come straight
    // from the partition's pin, too late and untimed for a clock gate.
    always_ff @(posedge clk) begin
      read_port_column[k]  <= line_request_column[k];
      read_port_word[k]    <= line_request_word[k];
      write_port_column[k] <= line_write_column[k];
      write_port_word[k]   <= line_write_word[k];
      write_port_data[k]   <= line_write_data[k];
    end

    // The partition enters reset with the top, so its readies take no reset
    // term: the shared reset tree would reach the partition's pins too late.
    assign line_request_ready[k] = grant[k];
    assign line_write_ready[k]   = grant[4 + k];
  end

  // ==========================================================================
  // Grants and column order
  // ==========================================================================

  logic [7:0] arrival;
  logic [7:0] open;
  logic [7:0] done;
  logic [6:0] arrival_column;
  logic [4:0] arrival_word;

  assign arrival = {write_port_valid, read_port_valid};

  line_arbiter u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .open    (open),
    .arrival (arrival),
    .grant   (grant),
    .done    (done)
  );

  line_column_state u_column_state (
    .clk              (clk),
    .reset            (reset),
    .header_push      (header_push),
    .header_column    (header_column),
    .header_engine    (header_engine),
    .header_first_row (header_first_row),
    .header_last_row  (header_last_row),
    .space            (space),
    .open             (open),
    .done             (done),
    .done_column      (arrival_column)
  );

  // ==========================================================================
  // Access register
  // ==========================================================================

  // At most one port holds a word each cycle, so the ports are simply ORed.
  logic          access_valid;
  logic          access_write;
  logic [11:0]   access_address;
  logic [1:0]    access_engine;
  logic [239:0]  access_data_inverted;
  logic [239:0]  arrival_data;
  logic [1:0]    arrival_engine;

  always_comb begin
    arrival_column = '0;
    arrival_word   = '0;
    arrival_data   = '0;
    arrival_engine = 2'd0;
    for (int k = 0; k < 4; k++) begin
      arrival_column = arrival_column
                     | (read_port_column[k] & {7{read_port_valid[k]}})
                     | (write_port_column[k] & {7{write_port_valid[k]}});
      arrival_word   = arrival_word
                     | (read_port_word[k] & {5{read_port_valid[k]}})
                     | (write_port_word[k] & {5{write_port_valid[k]}});
      arrival_data   = arrival_data | (write_port_data[k] & {240{write_port_valid[k]}});
      if (read_port_valid[k] || write_port_valid[k]) begin
        arrival_engine = 2'(k);
      end
    end
  end

  // Bank and row of a word
  // Words 0..25 of column c go to bank w mod 13, row 2c or 2c+1, and word 26
  // to bank c/16, row 240 + c mod 16. That fills rows 0..239 of every bank and
  // part of the rest, with no multiplier on the way to the macros.
  logic [11:0] arrival_address;
  logic        arrival_high;

  assign arrival_high = arrival_word >= 5'd13;

  always_comb begin
    if (arrival_word == 5'(COLUMN_WORDS - 1)) begin
      arrival_address = {1'b0, arrival_column[6:4], 4'b1111, arrival_column[3:0]};
    end else if (arrival_high) begin
      arrival_address = {4'(arrival_word - 5'd13), arrival_column, 1'b1};
    end else begin
      arrival_address = {arrival_word[3:0], arrival_column, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= |arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (|arrival) begin
      access_write   <= |write_port_valid;
      access_engine  <= arrival_engine;
      access_address <= arrival_address;
    end
  end

  // Held inverted, so the register drives the macros' pin-channel registers
  // with no inverters in between.
  always_ff @(posedge clk) begin
    if (|write_port_valid) begin
      access_data_inverted <= ~arrival_data;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  line_banks u_banks (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (~access_data_inverted),
    .access_engine   (access_engine),
    .line_data       (line_data_data),
    .line_data_valid (line_data_valid)
  );

endmodule
