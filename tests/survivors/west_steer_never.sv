// ============================================================================
// west_steer_never.sv
// West arrivals that never steer, for proof
// ============================================================================

// The west arrivals of an engine never take the entry behind their head, as
// long as the west strip brings two beats at most in any four cycles and the
// returned strip never asks one bank in two consecutive cycles. The other two
// harnesses prove these rates at the neighbours' ports. The arrival logic and
// the arbiter's instance are the engine's own text, with the real FIFO and
// lf_banks. Each block marked below must occur word for word in lf_engine.sv,
// which tests/top_survivors.sh checks. The head's bank decides the conflict,
// so the FIFO's clock gates are the latch model. The strip starts, both
// buffers, every other requester and the bank owners are free.
//
// CONTROL shows that the queue still holds two entries. WITHOUT_WEST_RATE
// and WITHOUT_RETURN_STEPS each drop one rate, which must let a steered write
// through.
module west_steer_never
  import lf_engine_pkg::*;
(
  input logic                       core_clk,
  input logic                       reset,
  input logic                       shared_start,
  input logic                       west_in_valid_q,
  input logic [79:0]                west_in_q,
  input logic                       shared_buffer,
  input logic                       process_buffer,
  input logic                       return_request,
  input logic [1:0]                 return_bank,
  input logic [REQUESTERS-1:0]      other_request,
  input logic [REQUESTERS-1:0]      other_buffer,
  input logic [REQUESTERS-1:0]      other_write,
  input logic [REQUESTERS-1:0][1:0] other_bank,
  input logic [REQUESTERS-1:0][1:0] other_role,
  input logic [1:0][1:0]            buffer_owner
);

  logic [3:0] cycles = 4'd0;

  always_ff @(posedge core_clk) begin
    if (cycles != 4'd2) begin
      cycles <= cycles + 4'd1;
    end
  end

  // Engine signals
  logic                         test_mode;
  logic [REQUESTERS-1:0]        request;
  logic [REQUESTERS-1:0]        request_buffer;
  logic [REQUESTERS-1:0][1:0]   request_bank;
  logic [REQUESTERS-1:0]        request_write;
  logic [REQUESTERS-1:0][1:0]   request_role;
  logic [REQUESTERS-1:0][7:0]   request_address;
  logic [REQUESTERS-1:0][127:0] request_data;
  logic [REQUESTERS-1:0]        grant;
  logic [REQUESTERS-1:0]        read_valid;
  logic [REQUESTERS-1:0][2:0]   read_source;
  logic [7:0][127:0]            bank_data;
  logic [6:0]                   west_beat;
  logic [89:0]                  west_head;
  logic                         west_not_empty;
  logic [89:0]                  west_second;
  logic [2:0]                   west_count;
  logic                         west_conflict;
  logic                         west_steer;

  assign test_mode = 1'b0;

  // Other requesters
  for (genvar i = 0; i < REQUESTERS; i++) begin : g_other
    if (i != REQUEST_WEST_ARRIVE && i != REQUEST_RETURN_ARRIVE) begin : g_free
      assign request[i]         = other_request[i];
      assign request_bank[i]    = other_bank[i];
      assign request_address[i] = '0;
      assign request_data[i]    = '0;
    end
  end

  assign request_role = other_role;

  // Return arrivals at the port
  assign request[REQUEST_RETURN_ARRIVE]         = return_request;
  assign request_bank[REQUEST_RETURN_ARRIVE]    = return_bank;
  assign request_address[REQUEST_RETURN_ARRIVE] = '0;
  assign request_data[REQUEST_RETURN_ARRIVE]    = '0;

  always_comb begin
    request_buffer = other_buffer;
    request_write  = other_write;
    // From lf_engine.sv
    request_buffer[REQUEST_RETURN_ARRIVE] = process_buffer;
    request_buffer[REQUEST_WEST_ARRIVE]   = shared_buffer;
    // End of lf_engine.sv text
    // From lf_engine.sv
    request_write[REQUEST_WEST_ARRIVE]   = 1'b1;
    request_write[REQUEST_RETURN_ARRIVE] = 1'b1;
    // End of lf_engine.sv text
  end

  // From lf_engine.sv
  always_ff @(posedge core_clk) begin
    if (shared_start) begin
      west_beat <= '0;
    end else if (west_in_valid_q) begin
      west_beat <= west_beat + 1'b1;
    end
  end

  lf_fifo #(
    .WIDTH        (90),
    .ADDRESS_BITS (2),
    .DEPTH        (3)
  ) u_west_arrivals (
    .clk        (core_clk),
    .reset      (shared_start),
    .test_mode  (test_mode),
    .push       (west_in_valid_q),
    .push_data  ({west_beat[1:0], strip_address(west_beat), west_in_q}),
    .pop        (grant[REQUEST_WEST_ARRIVE] && !west_steer),
    .pop_second (grant[REQUEST_WEST_ARRIVE] && west_steer),
    .head       (west_head),
    .second     (west_second),
    .not_empty  (west_not_empty),
    .count      (west_count)
  );

  assign west_conflict = request[REQUEST_RETURN_ARRIVE] && (shared_buffer == process_buffer)
                      && (west_head[89:88] == request_bank[REQUEST_RETURN_ARRIVE]);
  assign west_steer    = west_conflict && (west_count > 3'd1);

  assign request[REQUEST_WEST_ARRIVE]         = west_not_empty && !(west_conflict && !west_steer);
  assign request_bank[REQUEST_WEST_ARRIVE]    = west_steer ? west_second[89:88] : west_head[89:88];
  assign request_address[REQUEST_WEST_ARRIVE] = west_steer ? west_second[87:80] : west_head[87:80];
  assign request_data[REQUEST_WEST_ARRIVE]    = {48'd0, west_steer ? west_second[79:0] : west_head[79:0]};
  // End of lf_engine.sv text

  // From lf_engine.sv
  lf_banks #(
    .REQUESTERS (REQUESTERS),
    .URGENT     (REQUESTERS'((1 << REQUEST_WEST_ARRIVE) | (1 << REQUEST_RETURN_ARRIVE)))
  ) u_banks (
    .clk             (core_clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .request         (request),
    .request_role    (request_role),
    .buffer_owner    (buffer_owner),
    .request_buffer  (request_buffer),
    .request_bank    (request_bank),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .grant           (grant),
    .read_valid      (read_valid),
    .read_source     (read_source),
    .read_data       (bank_data)
  );
  // End of lf_engine.sv text

  // Strips at the port registers
  logic [2:0] pushes;
  logic       returned_before;
  logic [1:0] returned_bank;

  always_ff @(posedge core_clk) begin
    pushes          <= {pushes[1:0], west_in_valid_q};
    returned_before <= request[REQUEST_RETURN_ARRIVE];
    returned_bank   <= request_bank[REQUEST_RETURN_ARRIVE];
  end

  always_comb begin
    if (cycles != 4'd2) begin
      assume (shared_start);
    end
`ifndef WITHOUT_WEST_RATE
    assume ($countones({west_in_valid_q, pushes}) <= 2);
`endif
`ifndef WITHOUT_RETURN_STEPS
    assume (!(return_request && returned_before && return_bank == returned_bank));
`endif
  end

  // Steer, and the engine's own checks (lf_engine.sv, lines 582 to 584)
  always_comb begin
    if (cycles == 4'd2) begin
      steered: assert (!(grant[REQUEST_WEST_ARRIVE] && west_steer));
      assert (!request[REQUEST_RETURN_ARRIVE] || grant[REQUEST_RETURN_ARRIVE]);
      assert (!(west_count > 3'd1) || grant[REQUEST_WEST_ARRIVE]);
      assert (west_count < 3'd3);
`ifdef CONTROL
      two_entries: assert (west_count != 3'd2);
`endif
    end
  end

endmodule
