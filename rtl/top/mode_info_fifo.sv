// ============================================================================
// mode_info_fifo.sv
// Mode-info input register and Gray-pointer crossing FIFO
// ============================================================================

module mode_info_fifo (
  // entropy side
  input  logic        entropy_clk,
  input  logic        entropy_reset,
  input  logic        port_enable,
  input  logic [63:0] mode_info_data,
  input  logic        mode_info_valid,
  output logic        mode_info_ready,

  // core side
  input  logic        core_clk,
  input  logic        read_reset,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop
);

  localparam int DEPTH         = 16;
  localparam int POINTER_BITS  = 5;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // --------------------------------------------------------------------------
  // Entropy side
  // --------------------------------------------------------------------------

  logic                    input_valid;
  logic [63:0]             input_data;
  logic                    ready_register;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_binary_synced;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] occupancy_next;
  logic [63:0]             storage [DEPTH];
  logic                    accept;

  assign mode_info_ready    = ready_register & port_enable;
  assign accept             = mode_info_valid & mode_info_ready;
  assign read_binary_synced = to_binary(read_gray_synced);
  assign write_binary_next  = write_binary + POINTER_BITS'(input_valid);
  assign occupancy_next     = write_binary_next - read_binary_synced;

  // Ready leaves room for the input register and one beat still arriving,
  // so the pin's valid never enters the ready path.
  always_ff @(posedge entropy_clk) begin
    if (entropy_reset) begin
      input_valid    <= 1'b0;
      ready_register <= 1'b0;
      write_binary   <= '0;
      write_gray     <= '0;
    end else begin
      input_valid    <= accept;
      ready_register <= (occupancy_next <= POINTER_BITS'(DEPTH - 2));
      write_binary   <= write_binary_next;
      write_gray     <= to_gray(write_binary_next);
    end
  end

  always_ff @(posedge entropy_clk) begin
    if (accept) begin
      input_data <= mode_info_data;
    end
  end

  always_ff @(posedge entropy_clk) begin
    if (input_valid) begin
      storage[write_binary[3:0]] <= input_data;
    end
  end

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_sync
    bit_sync u_write_sync (
      .clk      (core_clk),
      .data_in  (write_gray[i]),
      .data_out (write_gray_synced[i])
    );

    bit_sync u_read_sync (
      .clk      (entropy_clk),
      .data_in  (read_gray[i]),
      .data_out (read_gray_synced[i])
    );
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic                    empty;
  logic                    load;
  logic [POINTER_BITS-1:0] read_binary_next;

  assign empty            = (read_gray == write_gray_synced);
  assign load             = ~empty & (~head_valid | head_pop);
  assign read_binary_next = read_binary + POINTER_BITS'(load);

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
      head_valid  <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= to_gray(read_binary_next);
      if (load) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Head word, enabled only from the synchronized write pointer
  always_ff @(posedge core_clk) begin
    if (load) begin
      head_data <= storage[read_binary[3:0]];
    end
  end

endmodule
