// ============================================================================
// lf_engine.sv
// Filter-engine partition of Broom-LF
// ============================================================================

module lf_engine
  import broom_lf_pkg::*;
  import lf_engine_pkg::*;
#(
  parameter int TRANSPOSE_COLUMNS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out,

  input  logic [159:0] pixel_in_data,
  input  logic         pixel_in_valid,
  output logic         pixel_in_ready,
  input  logic [63:0]  edge_in_data,
  input  logic         edge_in_valid,
  output logic         edge_in_ready,

  output logic [159:0] pixel_out_data,
  output logic         pixel_out_start,
  output logic         pixel_out_last,
  output logic [3:0]   pixel_out_frame,
  output logic         pixel_out_valid,
  input  logic         pixel_out_ready,

  output logic [6:0]   line_request_column,
  output logic [4:0]   line_request_word,
  output logic         line_request_valid,
  input  logic         line_request_ready,
  input  logic [239:0] line_data_data,
  input  logic         line_data_valid,
  output logic [6:0]   line_write_column,
  output logic [4:0]   line_write_word,
  output logic [239:0] line_write_data,
  output logic         line_write_valid,
  input  logic         line_write_ready,

  input  logic [79:0]  strip_west_in_data,
  input  logic         strip_west_in_valid,
  output logic         strip_west_in_ready,
  output logic [79:0]  strip_west_out_data,
  output logic         strip_west_out_valid,
  input  logic         strip_west_out_ready,
  output logic [79:0]  strip_east_out_data,
  output logic         strip_east_out_valid,
  input  logic         strip_east_out_ready,
  input  logic [79:0]  strip_east_in_data,
  input  logic         strip_east_in_valid,
  output logic         strip_east_in_ready
);

  localparam int COLUMN_BITS = (TRANSPOSE_COLUMNS > 8) ? 4 : 3;
  localparam int STRIP_INDEX_BITS  = 4;

  assign scan_out = '0;

  // ==========================================================================
  // Reset and input port registers
  // ==========================================================================

  // Each ready output has its own copy of the reset register, held as an enable, away
  // from the fan-out of the synchronous resets. An output is then one gate from two
  // flops. Synthesis must keep the copies.
  logic       reset;
  logic [3:0] ready_enable;

  always_ff @(posedge core_clk) begin
    reset        <= !core_rst_n;
    ready_enable <= {4{core_rst_n}};
  end

  logic [159:0] pixel_in_q;
  logic         pixel_in_valid_q;
  logic [63:0]  edge_in_q;
  logic         edge_in_valid_q;
  logic [79:0]  west_in_q;
  logic         west_in_valid_q;
  logic [79:0]  east_in_q;
  logic         east_in_valid_q;
  logic [239:0] line_data_q;
  logic         line_data_valid_q;
  logic         pixel_out_ready_q;
  logic         line_request_ready_q;
  logic         line_write_ready_q;
  logic         west_out_ready_q;
  logic         east_out_ready_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      pixel_in_valid_q     <= 1'b0;
      edge_in_valid_q      <= 1'b0;
      west_in_valid_q      <= 1'b0;
      east_in_valid_q      <= 1'b0;
      line_data_valid_q    <= 1'b0;
      pixel_out_ready_q    <= 1'b0;
      line_request_ready_q <= 1'b0;
      line_write_ready_q   <= 1'b0;
      west_out_ready_q     <= 1'b0;
      east_out_ready_q     <= 1'b0;
    end else begin
      pixel_in_valid_q     <= pixel_in_valid;
      edge_in_valid_q      <= edge_in_valid;
      west_in_valid_q      <= strip_west_in_valid;
      east_in_valid_q      <= strip_east_in_valid;
      line_data_valid_q    <= line_data_valid;
      pixel_out_ready_q    <= pixel_out_ready;
      line_request_ready_q <= line_request_ready;
      line_write_ready_q   <= line_write_ready;
      west_out_ready_q     <= strip_west_out_ready;
      east_out_ready_q     <= strip_east_out_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    pixel_in_q  <= pixel_in_data;
    edge_in_q   <= edge_in_data;
    west_in_q   <= strip_west_in_data;
    east_in_q   <= strip_east_in_data;
    line_data_q <= line_data_data;
  end

  // ==========================================================================
  // Ready outputs
  // ==========================================================================

  // Every input is a unit link: ready is high only while a whole unit can be taken at
  // full rate, and falls with the unit's first beat.
  logic pixel_ready_register;
  logic edge_ready_register;
  logic west_ready_register;
  logic east_ready_register;
  logic pixel_can_start;
  logic west_can_start;
  logic east_can_start;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      pixel_ready_register <= 1'b0;
      edge_ready_register  <= 1'b0;
      west_ready_register  <= 1'b0;
      east_ready_register  <= 1'b0;
    end else begin
      pixel_ready_register <= pixel_can_start && !pixel_in_valid_q && !edge_in_valid_q;
      edge_ready_register  <= pixel_can_start && !pixel_in_valid_q && !edge_in_valid_q;
      west_ready_register  <= west_can_start && !west_in_valid_q;
      east_ready_register  <= east_can_start && !east_in_valid_q;
    end
  end

  assign pixel_in_ready      = pixel_ready_register && ready_enable[0];
  assign edge_in_ready       = edge_ready_register && ready_enable[1];
  assign strip_west_in_ready = west_ready_register && ready_enable[2];
  assign strip_east_in_ready = east_ready_register && ready_enable[3];

  // ==========================================================================
  // Buffer sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_LOAD,
    BUFFER_READY,
    BUFFER_PROCESS,
    BUFFER_PROCESSED,
    BUFFER_DRAIN
  } buffer_state_t;

  buffer_state_t          buffer_state [2];
  logic [1:0]             header_valid;
  logic [1:0]             shared_flag;
  logic [HEADER_BITS-1:0] header [2];
  logic                   load_buffer;
  logic                   process_buffer;
  logic                   drain_buffer;
  logic                   shared_buffer;

  // Unit status
  logic                   loader_idle;
  logic                   loader_header_valid;
  logic [HEADER_BITS-1:0] loader_header;
  logic                   loader_pixels_done;
  logic                   loader_edges_done;
  logic                   line_read_done;
  logic                   shared_done;
  logic                   vertical_done;
  logic                   horizontal_done;
  logic                   return_done;
  logic                   return_idle;
  logic                   west_idle;
  logic                   output_done;
  logic                   line_write_done;

  // Header fields
  function automatic logic [6:0] header_column(input logic [HEADER_BITS-1:0] h);
    return h[6:0];
  endfunction

  logic [HEADER_BITS-1:0] load_header;
  logic [HEADER_BITS-1:0] process_header;
  logic [HEADER_BITS-1:0] drain_header;
  logic [HEADER_BITS-1:0] shared_header;

  assign load_header    = header[load_buffer];
  assign process_header = header[process_buffer];
  assign drain_header   = header[drain_buffer];
  assign shared_header  = header[shared_buffer];

  logic load_begin;
  logic process_begin;
  logic drain_begin;
  logic load_start;
  logic load_finish;
  logic process_start;
  logic process_finish;
  logic drain_start;
  logic drain_finish;
  logic shared_start;
  logic shared_active;
  logic shared_finish;

  assign load_start     = buffer_state[load_buffer] == BUFFER_FREE;
  assign load_finish    = (buffer_state[load_buffer] == BUFFER_LOAD) && !load_begin && loader_pixels_done && loader_edges_done
                       && header_valid[load_buffer] && (load_header[22] || line_read_done);
  assign process_start  = buffer_state[process_buffer] == BUFFER_READY;
  assign process_finish = (buffer_state[process_buffer] == BUFFER_PROCESS) && vertical_done && horizontal_done;
  assign drain_start    = buffer_state[drain_buffer] == BUFFER_PROCESSED;
  assign drain_finish   = (buffer_state[drain_buffer] == BUFFER_DRAIN) && !drain_begin && output_done
                       && (drain_header[23] || line_write_done);

  // The west strip is taken as soon as its superblock is loaded, whatever the engine is
  // doing, and its shared edge filtered once it is parked, so that the ring never waits
  // on this engine's own progress.
  logic shared_loaded;
  logic west_parked;

  assign shared_loaded  = (buffer_state[shared_buffer] == BUFFER_LOAD) ? (loader_pixels_done && loader_edges_done)
                        : (buffer_state[shared_buffer] == BUFFER_READY)
                          || (buffer_state[shared_buffer] == BUFFER_PROCESS);
  assign west_can_start = header_valid[shared_buffer] && !shared_flag[shared_buffer]
                       && !shared_header[24] && shared_loaded && west_idle;
  assign shared_active  = header_valid[shared_buffer] && !shared_flag[shared_buffer]
                       && !shared_header[24] && west_parked;
  assign shared_finish    = header_valid[shared_buffer] && !shared_flag[shared_buffer]
                         && (shared_header[24] || shared_done);
  assign shared_start     = shared_finish || reset;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      header_valid    <= '0;
      shared_flag     <= '1;
      load_buffer     <= 1'b0;
      process_buffer  <= 1'b0;
      drain_buffer    <= 1'b0;
      shared_buffer   <= 1'b0;
    end else begin
      if (load_start) begin
        buffer_state[load_buffer] <= BUFFER_LOAD;
        header_valid[load_buffer] <= 1'b0;
        shared_flag[load_buffer]  <= 1'b0;
      end
      if ((buffer_state[load_buffer] == BUFFER_LOAD) && !load_begin && loader_header_valid) begin
        header_valid[load_buffer] <= 1'b1;
      end
      if (load_finish) begin
        buffer_state[load_buffer] <= BUFFER_READY;
        load_buffer               <= !load_buffer;
      end
      if (process_start) begin
        buffer_state[process_buffer] <= BUFFER_PROCESS;
      end
      if (process_finish) begin
        buffer_state[process_buffer] <= BUFFER_PROCESSED;
        process_buffer               <= !process_buffer;
      end
      if (drain_start) begin
        buffer_state[drain_buffer] <= BUFFER_DRAIN;
      end
      if (drain_finish) begin
        buffer_state[drain_buffer] <= BUFFER_FREE;
        drain_buffer               <= !drain_buffer;
      end
      if (shared_finish) begin
        shared_flag[shared_buffer] <= 1'b1;
        shared_buffer              <= !shared_buffer;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if ((buffer_state[load_buffer] == BUFFER_LOAD) && !load_begin && loader_header_valid) begin
      header[load_buffer] <= loader_header;
    end
  end

  // A unit restarts in the cycle after its job changes

  always_ff @(posedge core_clk) begin
    if (reset) begin
      load_begin    <= 1'b1;
      process_begin <= 1'b1;
      drain_begin   <= 1'b1;
    end else begin
      load_begin    <= load_start;
      process_begin <= process_start;
      drain_begin   <= drain_start;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [REQUESTERS-1:0]        request;
  logic [REQUESTERS-1:0]        request_buffer;
  logic [REQUESTERS-1:0][1:0]   request_bank;
  logic [REQUESTERS-1:0]        request_write;
  logic [REQUESTERS-1:0][7:0]   request_address;
  logic [REQUESTERS-1:0][127:0] request_data;
  logic [REQUESTERS-1:0]        grant;
  logic [REQUESTERS-1:0]        read_valid;
  logic [REQUESTERS-1:0][2:0]   read_source;
  logic [7:0][127:0]            bank_data;
  logic [REQUESTERS-1:0][127:0] read_data;
  logic                         return_write;

  // Roles and buffer owners
  // The owner is registered a cycle after the buffer state; a role's requesters start at
  // the earliest in the cycle after their unit's start, when the copy has caught up.
  logic [REQUESTERS-1:0][1:0] request_role;
  logic [1:0][1:0]            owner_now;
  logic [1:0][1:0]            buffer_owner;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      buffer_owner <= {ROLE_FREE, ROLE_FREE};
    end else begin
      buffer_owner <= owner_now;
    end
  end

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      if ((i == REQUEST_SHARED) || (i == REQUEST_SHARED_READ) || (i == REQUEST_WEST_ARRIVE) || (i == REQUEST_RETURN_ARRIVE)) begin
        request_role[i] = ROLE_FREE;
      end else if ((i == REQUEST_LINE_IN) || (i == REQUEST_PIXEL) || (i == REQUEST_DEFERRED) || (i == REQUEST_EDGE)) begin
        request_role[i] = ROLE_LOAD;
      end else if ((i == REQUEST_OUTPUT) || (i == REQUEST_OUTPUT_ODD) || (i == REQUEST_LINE_OUT)) begin
        request_role[i] = ROLE_DRAIN;
      end else begin
        request_role[i] = ROLE_PROCESS;
      end
    end
    for (int x = 0; x < 2; x++) begin
      case (buffer_state[x])
        BUFFER_PROCESS: owner_now[x] = ROLE_PROCESS;
        BUFFER_LOAD:    owner_now[x] = ROLE_LOAD;
        BUFFER_DRAIN:   owner_now[x] = ROLE_DRAIN;
        default:        owner_now[x] = ROLE_FREE;
      endcase
    end
  end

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

  // Read data: the readers of one buffer role share its selection of the four banks
  logic [3:0][127:0] process_data;
  logic [3:0][127:0] drain_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      process_data[b] = bank_data[{read_source[REQUEST_V_READ][2], 2'(b)}];
      drain_data[b]   = bank_data[{read_source[REQUEST_OUTPUT][2], 2'(b)}];
    end
    read_data = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if ((i == REQUEST_V_READ) || (i == REQUEST_H_EDGE) || (i == REQUEST_SENDER) || (i == REQUEST_RETURN)) begin
        read_data[i] = process_data[read_source[i][1:0]];
      end else if ((i == REQUEST_OUTPUT) || (i == REQUEST_OUTPUT_ODD) || (i == REQUEST_LINE_OUT)) begin
        read_data[i] = drain_data[read_source[i][1:0]];
      end else if (i == REQUEST_SHARED_READ) begin
        read_data[i] = bank_data[read_source[i]];
      end
    end
  end

  always_comb begin
    request_buffer                   = '0;
    request_buffer[REQUEST_V_WRITE]  = process_buffer;
    request_buffer[REQUEST_V_WRITE_LATE] = process_buffer;
    request_buffer[REQUEST_H_WRITE]  = process_buffer;
    request_buffer[REQUEST_RETURN]   = process_buffer;
    request_buffer[REQUEST_RETURN_ARRIVE] = process_buffer;
    request_buffer[REQUEST_WEST_ARRIVE]   = shared_buffer;
    request_buffer[REQUEST_SHARED]   = shared_buffer;
    request_buffer[REQUEST_SHARED_READ] = shared_buffer;
    request_buffer[REQUEST_LINE_IN]  = load_buffer;
    request_buffer[REQUEST_PIXEL]    = load_buffer;
    request_buffer[REQUEST_DEFERRED] = load_buffer;
    request_buffer[REQUEST_EDGE]     = load_buffer;
    request_buffer[REQUEST_V_READ]   = process_buffer;
    request_buffer[REQUEST_H_EDGE]   = process_buffer;
    request_buffer[REQUEST_SENDER]   = process_buffer;
    request_buffer[REQUEST_OUTPUT]   = drain_buffer;
    request_buffer[REQUEST_OUTPUT_ODD] = drain_buffer;
    request_buffer[REQUEST_LINE_OUT] = drain_buffer;
    request_write                    = '0;
    request_write[REQUEST_V_WRITE]   = 1'b1;
    request_write[REQUEST_V_WRITE_LATE] = 1'b1;
    request_write[REQUEST_H_WRITE]   = 1'b1;
    request_write[REQUEST_LINE_IN]   = 1'b1;
    request_write[REQUEST_PIXEL]     = 1'b1;
    request_write[REQUEST_DEFERRED]  = 1'b1;
    request_write[REQUEST_EDGE]      = 1'b1;
    request_write[REQUEST_RETURN]    = return_write;
    request_write[REQUEST_SHARED]    = 1'b1;
    request_write[REQUEST_WEST_ARRIVE]   = 1'b1;
    request_write[REQUEST_RETURN_ARRIVE] = 1'b1;
  end

  // ==========================================================================
  // Loading
  // ==========================================================================

  logic loading;
  assign loading = buffer_state[load_buffer] == BUFFER_LOAD;

  assign pixel_can_start = loading && !load_begin && loader_idle;

  lf_loader u_loader (
    .clk               (core_clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .start             (load_begin),
    .active            (loading),
    .pixel_data        (pixel_in_q),
    .pixel_valid       (pixel_in_valid_q),
    .edge_data         (edge_in_q),
    .edge_valid        (edge_in_valid_q),
    .pixel_request     (request[REQUEST_PIXEL]),
    .pixel_bank        (request_bank[REQUEST_PIXEL]),
    .pixel_address_out (request_address[REQUEST_PIXEL]),
    .pixel_write_data  (request_data[REQUEST_PIXEL]),
    .pixel_grant       (grant[REQUEST_PIXEL]),
    .deferred_request  (request[REQUEST_DEFERRED]),
    .deferred_bank     (request_bank[REQUEST_DEFERRED]),
    .deferred_address  (request_address[REQUEST_DEFERRED]),
    .deferred_data     (request_data[REQUEST_DEFERRED]),
    .deferred_grant    (grant[REQUEST_DEFERRED]),
    .edge_request      (request[REQUEST_EDGE]),
    .edge_bank         (request_bank[REQUEST_EDGE]),
    .edge_address_out  (request_address[REQUEST_EDGE]),
    .edge_write_data   (request_data[REQUEST_EDGE]),
    .edge_grant        (grant[REQUEST_EDGE]),
    .idle              (loader_idle),
    .header_valid      (loader_header_valid),
    .header            (loader_header),
    .pixels_done       (loader_pixels_done),
    .edges_done        (loader_edges_done)
  );

  lf_line_reader u_line_reader (
    .clk             (core_clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .start           (load_begin),
    .active          (loading && header_valid[load_buffer] && !load_header[22]),
    .column          (header_column(load_header)),
    .request_column  (line_request_column),
    .request_word    (line_request_word),
    .request_valid   (line_request_valid),
    .request_ready_q (line_request_ready_q),
    .data_q          (line_data_q),
    .data_valid_q    (line_data_valid_q),
    .write_request   (request[REQUEST_LINE_IN]),
    .write_bank      (request_bank[REQUEST_LINE_IN]),
    .write_address   (request_address[REQUEST_LINE_IN]),
    .write_data      (request_data[REQUEST_LINE_IN]),
    .write_grant     (grant[REQUEST_LINE_IN]),
    .done            (line_read_done)
  );

  // ==========================================================================
  // Shared edge with the west neighbour
  // ==========================================================================

  // West strip arrival: beat i parked in bank i mod 4 of the shared edge's buffer
  logic [6:0]  west_beat;
  logic [89:0] west_head;
  logic        west_not_empty;

  // The returned strip and the west strip are both urgent and may write one buffer at up
  // to one beat a cycle each. The returned strip always keeps its bank. Where the west
  // head wants that bank, the west side writes the entry behind its head instead, which
  // lies in the next bank, or waits if it has none. The west side then writes a beat in
  // every cycle in which it holds two entries, so it never holds more than two, and the
  // returned strip, never refused, never more than one.
  logic [89:0] west_second;
  logic [2:0]  west_count;
  logic        west_conflict;
  logic        west_steer;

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
  assign west_idle   = west_beat == '0;
  assign west_parked = (west_beat == 7'd96) && !west_not_empty;

  // Assertions wait for a full reset
  logic assertions_armed;

  lf_assertion_arm u_assertion_arm (
    .clk   (core_clk),
    .reset (reset),
    .armed (assertions_armed)
  );

  // A strip comes only after ready, so never ahead of its superblock's load. Both strip
  // arrivals are written without a lost cycle: the returned strip whenever it asks, and
  // the west strip whenever it holds two entries, so it never holds three.
  always_ff @(posedge core_clk) begin
    if (assertions_armed && !reset) begin
      assert (!west_in_valid_q || (header_valid[shared_buffer] && !shared_flag[shared_buffer] && shared_loaded));
      assert (!request[REQUEST_RETURN_ARRIVE] || grant[REQUEST_RETURN_ARRIVE]);
      assert (!(west_count > 3'd1) || grant[REQUEST_WEST_ARRIVE]);
      assert (west_count < 3'd3);
    end
  end

  // The shared edge borrows the horizontal pass's filter in the cycles in which that pass
  // issues nothing. The pass never waits on the shared edge, so the edge always advances.

  logic         spare_valid;
  logic [1:0]   spare_length;
  logic         spare_chroma;
  logic [5:0]   spare_level;
  logic [2:0]   spare_sharpness;
  logic [139:0] spare_pixels;
  logic [26:0]  spare_tag;
  logic         spare_grant;
  logic         spare_out_valid;
  logic [139:0] spare_out_pixels;
  logic [26:0]  spare_out_tag;

  lf_shared_edge u_shared_edge (
    .clk             (core_clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .start           (shared_start),
    .active          (shared_active),
    .sharpness       (shared_header[33:31]),
    .return_data     (strip_west_out_data),
    .return_valid    (strip_west_out_valid),
    .return_ready_q  (west_out_ready_q),
    .read_request    (request[REQUEST_SHARED_READ]),
    .read_bank       (request_bank[REQUEST_SHARED_READ]),
    .read_address    (request_address[REQUEST_SHARED_READ]),
    .read_grant      (grant[REQUEST_SHARED_READ]),
    .read_valid      (read_valid[REQUEST_SHARED_READ]),
    .read_data       (read_data[REQUEST_SHARED_READ]),
    .filter_valid     (spare_valid),
    .filter_length    (spare_length),
    .filter_chroma    (spare_chroma),
    .filter_level     (spare_level),
    .filter_sharpness (spare_sharpness),
    .filter_pixels    (spare_pixels),
    .filter_tag       (spare_tag),
    .filter_grant     (spare_grant),
    .out_valid        (spare_out_valid),
    .out_pixels       (spare_out_pixels),
    .out_tag          (spare_out_tag),
    .write_request   (request[REQUEST_SHARED]),
    .write_bank      (request_bank[REQUEST_SHARED]),
    .write_address   (request_address[REQUEST_SHARED]),
    .write_data      (request_data[REQUEST_SHARED]),
    .write_grant     (grant[REQUEST_SHARED]),
    .done            (shared_done)
  );

  // ==========================================================================
  // Processing
  // ==========================================================================

  logic processing;
  assign processing = buffer_state[process_buffer] == BUFFER_PROCESS;

  logic [STRIP_INDEX_BITS-1:0]                v_strip;
  logic [6:0]                           v_written_row;
  logic [STRIP_INDEX_BITS-1:0]                h_strip;
  logic [6:0]                           h_free_row;
  logic                                 prepass_done;
  logic                                 transpose_write;
  logic [6:0]                           transpose_row;
  logic [TRANSPOSE_COLUMNS*10-1:0]      transpose_data;
  logic                                 column_read;
  logic [COLUMN_BITS-1:0]               column_index;
  logic [TRANSPOSE_ROWS*10-1:0]         column_data;
  logic                                 vertical_finished;
  logic                                 horizontal_finished;

  assign vertical_done   = processing && vertical_finished;
  assign horizontal_done = processing && horizontal_finished;

  lf_vertical #(
    .TRANSPOSE_COLUMNS (TRANSPOSE_COLUMNS),
    .STRIP_INDEX_BITS        (STRIP_INDEX_BITS)
  ) u_vertical (
    .clk             (core_clk),
    .reset           (reset || !processing),
    .test_mode       (test_mode),
    .start           (process_begin),
    .first_row       (process_header[22]),
    .first_column    (process_header[24]),
    .last_column     (process_header[25]),
    .sharpness       (process_header[33:31]),
    .shared_done     (shared_flag[process_buffer]),
    .return_done     (return_done),
    .h_strip         (h_strip),
    .h_free_row      (h_free_row),
    .read_request    (request[REQUEST_V_READ]),
    .read_bank       (request_bank[REQUEST_V_READ]),
    .read_address    (request_address[REQUEST_V_READ]),
    .read_grant      (grant[REQUEST_V_READ]),
    .read_valid      (read_valid[REQUEST_V_READ]),
    .read_data       (read_data[REQUEST_V_READ]),
    .write_request        (request[REQUEST_V_WRITE_LATE]),
    .write_request_urgent (request[REQUEST_V_WRITE]),
    .write_bank      (request_bank[REQUEST_V_WRITE]),
    .write_address   (request_address[REQUEST_V_WRITE]),
    .write_data      (request_data[REQUEST_V_WRITE]),
    .write_grant     (grant[REQUEST_V_WRITE] || grant[REQUEST_V_WRITE_LATE]),
    .transpose_write (transpose_write),
    .transpose_row   (transpose_row),
    .transpose_data  (transpose_data),
    .v_strip         (v_strip),
    .v_written_row   (v_written_row),
    .prepass_done    (prepass_done),
    .done            (vertical_finished)
  );

  lf_transpose #(
    .COLUMNS     (TRANSPOSE_COLUMNS),
    .COLUMN_BITS (COLUMN_BITS),
    .ROWS        (TRANSPOSE_ROWS)
  ) u_transpose (
    .clk         (core_clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .write       (transpose_write),
    .write_row   (transpose_row),
    .write_data  (transpose_data),
    .read        (column_read),
    .read_column (column_index),
    .column_data (column_data)
  );

  lf_horizontal #(
    .TRANSPOSE_COLUMNS (TRANSPOSE_COLUMNS),
    .COLUMN_BITS       (COLUMN_BITS),
    .STRIP_INDEX_BITS        (STRIP_INDEX_BITS)
  ) u_horizontal (
    .clk              (core_clk),
    .reset            (reset || !processing),
    .test_mode        (test_mode),
    .start            (process_begin),
    .sharpness        (process_header[33:31]),
    .v_strip          (v_strip),
    .v_written_row    (v_written_row),
    .column_read      (column_read),
    .column_index     (column_index),
    .column_data      (column_data),
    .edge_request     (request[REQUEST_H_EDGE]),
    .edge_bank        (request_bank[REQUEST_H_EDGE]),
    .edge_address_out (request_address[REQUEST_H_EDGE]),
    .edge_grant       (grant[REQUEST_H_EDGE]),
    .edge_valid       (read_valid[REQUEST_H_EDGE]),
    .edge_data        (read_data[REQUEST_H_EDGE]),
    .filter_reset     (reset),
    .spare_valid      (spare_valid),
    .spare_length     (spare_length),
    .spare_chroma     (spare_chroma),
    .spare_level      (spare_level),
    .spare_sharpness  (spare_sharpness),
    .spare_pixels     (spare_pixels),
    .spare_tag        (spare_tag),
    .spare_grant      (spare_grant),
    .spare_out_valid  (spare_out_valid),
    .spare_out_pixels (spare_out_pixels),
    .spare_out_tag    (spare_out_tag),
    .write_request    (request[REQUEST_H_WRITE]),
    .write_bank       (request_bank[REQUEST_H_WRITE]),
    .write_address    (request_address[REQUEST_H_WRITE]),
    .write_data       (request_data[REQUEST_H_WRITE]),
    .write_grant      (grant[REQUEST_H_WRITE]),
    .h_strip          (h_strip),
    .h_free_row       (h_free_row),
    .done             (horizontal_finished)
  );

  // ==========================================================================
  // Own right strip: out to the east and back
  // ==========================================================================

  lf_sender u_sender (
    .clk             (core_clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .start           (process_begin),
    .active          (processing && !process_header[25] && prepass_done),
    .strip_data      (strip_east_out_data),
    .strip_valid     (strip_east_out_valid),
    .strip_ready_q   (east_out_ready_q),
    .request         (request[REQUEST_SENDER]),
    .request_bank    (request_bank[REQUEST_SENDER]),
    .request_address (request_address[REQUEST_SENDER]),
    .grant           (grant[REQUEST_SENDER]),
    .read_valid      (read_valid[REQUEST_SENDER]),
    .read_data       (read_data[REQUEST_SENDER])
  );

  assign east_can_start = processing && !process_begin && !process_header[25] && return_idle;

  lf_return u_return (
    .clk             (core_clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .start           (process_begin),
    .strip_data      (east_in_q),
    .strip_valid     (east_in_valid_q),
    .arrive_request  (request[REQUEST_RETURN_ARRIVE]),
    .arrive_bank     (request_bank[REQUEST_RETURN_ARRIVE]),
    .arrive_address  (request_address[REQUEST_RETURN_ARRIVE]),
    .arrive_data     (request_data[REQUEST_RETURN_ARRIVE]),
    .arrive_grant    (grant[REQUEST_RETURN_ARRIVE]),
    .request         (request[REQUEST_RETURN]),
    .request_bank    (request_bank[REQUEST_RETURN]),
    .request_write   (return_write),
    .request_address (request_address[REQUEST_RETURN]),
    .request_data    (request_data[REQUEST_RETURN]),
    .grant           (grant[REQUEST_RETURN]),
    .read_valid      (read_valid[REQUEST_RETURN]),
    .read_data       (read_data[REQUEST_RETURN]),
    .idle            (return_idle),
    .done            (return_done)
  );

  // ==========================================================================
  // Output unit and bottom rows
  // ==========================================================================

  logic draining;
  assign draining = buffer_state[drain_buffer] == BUFFER_DRAIN;

  lf_output u_output (
    .clk             (core_clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .start           (drain_begin),
    .active          (draining),
    .first_row       (drain_header[22]),
    .last_row        (drain_header[23]),
    .frame_start     (drain_header[26]),
    .frame           (drain_header[30:27]),
    .pixel_data      (pixel_out_data),
    .pixel_start     (pixel_out_start),
    .pixel_last      (pixel_out_last),
    .pixel_frame     (pixel_out_frame),
    .pixel_valid     (pixel_out_valid),
    .pixel_ready_q   (pixel_out_ready_q),
    .request         (request[REQUEST_OUTPUT_ODD:REQUEST_OUTPUT]),
    .request_bank    (request_bank[REQUEST_OUTPUT_ODD:REQUEST_OUTPUT]),
    .request_address (request_address[REQUEST_OUTPUT_ODD:REQUEST_OUTPUT]),
    .grant           (grant[REQUEST_OUTPUT_ODD:REQUEST_OUTPUT]),
    .read_valid      (read_valid[REQUEST_OUTPUT_ODD:REQUEST_OUTPUT]),
    .read_data       (read_data[REQUEST_OUTPUT_ODD:REQUEST_OUTPUT]),
    .done            (output_done)
  );

  lf_line_writer u_line_writer (
    .clk             (core_clk),
    .reset           (reset),
    .start           (drain_begin),
    .active          (draining && !drain_header[23]),
    .column          (header_column(drain_header)),
    .write_column    (line_write_column),
    .write_word      (line_write_word),
    .write_data      (line_write_data),
    .write_valid     (line_write_valid),
    .write_ready_q   (line_write_ready_q),
    .request         (request[REQUEST_LINE_OUT]),
    .request_bank    (request_bank[REQUEST_LINE_OUT]),
    .request_address (request_address[REQUEST_LINE_OUT]),
    .grant           (grant[REQUEST_LINE_OUT]),
    .read_valid      (read_valid[REQUEST_LINE_OUT]),
    .read_data       (read_data[REQUEST_LINE_OUT]),
    .done            (line_write_done)
  );

  // The vertical pass's writebacks ask at two priorities
  assign request_bank[REQUEST_V_WRITE_LATE]    = request_bank[REQUEST_V_WRITE];
  assign request_address[REQUEST_V_WRITE_LATE] = request_address[REQUEST_V_WRITE];
  assign request_data[REQUEST_V_WRITE_LATE]    = request_data[REQUEST_V_WRITE];

  // Read-only requesters carry no data
  assign request_data[REQUEST_SHARED_READ] = '0;
  assign request_data[REQUEST_V_READ]   = '0;
  assign request_data[REQUEST_H_EDGE]   = '0;
  assign request_data[REQUEST_SENDER]   = '0;
  assign request_data[REQUEST_OUTPUT]   = '0;
  assign request_data[REQUEST_OUTPUT_ODD] = '0;
  assign request_data[REQUEST_LINE_OUT] = '0;

endmodule
