// ============================================================================
// edge_generator.sv
// Edge lengths and levels of each superblock
// ============================================================================

module edge_generator (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // superblock tokens
  input  logic         token_valid,
  input  logic         token_filtered,
  input  logic         token_bank,
  input  logic [6:0]   token_column,
  input  logic [6:0]   token_row,
  output logic         token_take,
  output logic         release_valid,
  output logic         release_bank,
  output logic         generator_idle,

  // current frame
  input  logic [3:0]   frame_number,
  input  logic [9:0]   width8,
  input  logic [9:0]   height8,
  input  logic [6:0]   columns,
  input  logic [6:0]   rows,
  input  logic         paired,
  input  logic [27:0]  delta_lf_bank0,
  input  logic [27:0]  delta_lf_bank1,

  // configuration registers
  input  logic [23:0]  filter_levels,
  input  logic [2:0]   sharpness,
  input  logic         delta_enabled,
  input  logic         delta_lf_present,
  input  logic         delta_lf_multi,
  input  logic         segmentation_enabled,
  input  logic [55:0]  ref_deltas,
  input  logic [13:0]  mode_deltas,
  input  logic [255:0] segment_features,

  // record RAM reads
  output logic         record_read,
  output logic         record_read_bank,
  output logic [7:0]   record_read_address,
  input  logic [31:0]  record_data_bank0,
  input  logic [31:0]  record_data_bank1,

  // edge stream
  output logic [63:0]  edge_data,
  output logic         edge_valid,
  input  logic         edge_ready
);

  localparam int QUEUE_DEPTH = 4;
  localparam int LAST_PASS   = 5;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    CONTEXT_READ,
    PASSES,
    ZEROS,
    DRAIN,
    CONTEXT_WRITE
  } state_t;

  state_t     state;
  logic       bank;
  logic       filtered;
  logic [6:0] column;
  logic [6:0] row;
  logic [3:0] valid_width;
  logic [3:0] valid_height;
  logic [2:0] pass;
  logic [7:0] block;
  logic [6:0] zero_count;
  logic       context_step;

  logic       queue_push;
  logic [63:0] queue_push_data;
  logic       queue_pop;
  logic [2:0] reserve_count;
  logic       reserve;
  logic       room;
  logic       issue;
  logic       pass_end;
  logic       pipeline_busy;

  assign room           = (reserve_count < 3'(QUEUE_DEPTH));
  assign generator_idle = (state == IDLE);
  assign token_take     = (state == IDLE) & token_valid;
  assign pass_end       = (pass[2:1] == 2'd0) ? (block == 8'd255) : (block[5:0] == 6'd63);
  assign issue          = (state == PASSES) & ((block[2:0] != 3'd0) | room);

  // --------------------------------------------------------------------------
  // Superblock sequencer
  // --------------------------------------------------------------------------

  logic [9:0] width_left;
  logic [9:0] height_left;

  assign width_left  = width8 - {token_column, 3'b000};
  assign height_left = height8 - {token_row, 3'b000};

  always_ff @(posedge clk) begin
    if (token_take) begin
      bank         <= token_bank;
      filtered     <= token_filtered;
      column       <= token_column;
      row          <= token_row;
      valid_width  <= (width_left >= 10'd8) ? 4'd8 : width_left[3:0];
      valid_height <= (height_left >= 10'd8) ? 4'd8 : height_left[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= IDLE;
      pass         <= '0;
      block        <= '0;
      zero_count   <= '0;
      context_step <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (token_valid) begin
            state <= HEADER;
          end
        end

        HEADER: begin
          if (room) begin
            pass       <= '0;
            block      <= '0;
            zero_count <= '0;
            state      <= filtered ? CONTEXT_READ : ZEROS;
          end
        end

        CONTEXT_READ: begin
          state <= PASSES;
        end

        PASSES: begin
          if (issue) begin
            if (pass_end) begin
              block <= '0;
              pass  <= pass + 3'd1;
              if (pass == 3'(LAST_PASS)) begin
                state <= DRAIN;
              end
            end else begin
              block <= block + 8'd1;
            end
          end
        end

        ZEROS: begin
          if (room) begin
            zero_count <= zero_count + 7'd1;
            if (zero_count == 7'd95) begin
              state <= IDLE;
            end
          end
        end

        DRAIN: begin
          if (!pipeline_busy) begin
            state        <= CONTEXT_WRITE;
            context_step <= 1'b0;
          end
        end

        CONTEXT_WRITE: begin
          context_step <= 1'b1;
          if (context_step) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign release_valid = (state == CONTEXT_WRITE) & context_step;
  assign release_bank  = bank;

  // --------------------------------------------------------------------------
  // Record reads
  // --------------------------------------------------------------------------

  // Chroma takes the record of the odd luma 4x4 of its 8x8 area
  assign record_read         = issue;
  assign record_read_bank    = bank;
  assign record_read_address = (pass[2:1] == 2'd0) ? block : {block[5:3], 1'b1, block[2:0], 1'b1};

  // --------------------------------------------------------------------------
  // Block pipeline: RAM latency, decode, level, edge byte
  // --------------------------------------------------------------------------

  logic       read_valid [3];
  logic [2:0] read_pass [3];
  logic [7:0] read_block [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
    end else begin
      read_valid[0] <= issue;
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_pass[0]  <= pass;
    read_pass[1]  <= read_pass[0];
    read_pass[2]  <= read_pass[1];
    read_block[0] <= block;
    read_block[1] <= read_block[0];
    read_block[2] <= read_block[1];
  end

  // Decode, stage A
  logic [31:0] record;
  logic [2:0]  decode_pass;
  logic [7:0]  decode_block;
  logic        decode_luma;
  logic        decode_vertical;
  logic [3:0]  decode_row;
  logic [3:0]  decode_column;
  logic [3:0]  position;
  logic [2:0]  transform_log;
  logic [2:0]  block_log;
  logic [2:0]  plane_block_log;
  logic [3:0]  transform_mask;
  logic [3:0]  block_mask;
  logic        transform_edge;
  logic        block_edge;
  logic        apply_filter;
  logic        in_picture;
  logic        picture_edge;
  logic        plane_enabled;
  logic        edge_on;
  logic [1:0]  level_index;

  assign record          = bank ? record_data_bank1 : record_data_bank0;
  assign decode_pass     = read_pass[2];
  assign decode_block    = read_block[2];
  assign decode_luma     = (decode_pass[2:1] == 2'd0);
  assign decode_vertical = ~decode_pass[0];
  assign decode_row      = decode_luma ? decode_block[7:4] : {1'b0, decode_block[5:3]};
  assign decode_column   = decode_luma ? decode_block[3:0] : {1'b0, decode_block[2:0]};
  assign position        = decode_vertical ? decode_column : decode_row;

  always_comb begin
    if (decode_luma) begin
      transform_log = decode_vertical ? record[2:0] : record[5:3];
    end else begin
      transform_log = decode_vertical ? {1'b0, record[7:6]} : {1'b0, record[9:8]};
    end
  end

  assign block_log       = decode_vertical ? record[12:10] : record[15:13];
  assign plane_block_log = (decode_luma || block_log == 3'd0) ? block_log : block_log - 3'd1;
  assign transform_mask  = 4'((5'd1 << transform_log) - 5'd1);
  assign block_mask      = 4'((5'd1 << plane_block_log) - 5'd1);
  assign transform_edge  = ((position & transform_mask) == 4'd0);
  assign block_edge      = ((position & block_mask) == 4'd0);

  // Skip removes only inner transform edges of inter blocks
  assign apply_filter = transform_edge & (block_edge | ~record[16] | (record[19:17] == 3'd0));

  always_comb begin
    if (decode_luma) begin
      in_picture = ({1'b0, decode_column} < {valid_width, 1'b0})
                 & ({1'b0, decode_row} < {valid_height, 1'b0});
    end else begin
      in_picture = (decode_column < valid_width) & (decode_row < valid_height);
    end
  end

  assign picture_edge = decode_vertical ? (column == 7'd0 && decode_column == 4'd0)
                                        : (row == 7'd0 && decode_row == 4'd0);

  // No plane is filtered when both luma levels are 0; otherwise each chroma plane also
  // needs its own level
  logic frame_filtered;

  assign frame_filtered = (filter_levels[5:0] != 6'd0) | (filter_levels[11:6] != 6'd0);

  always_comb begin
    case (decode_pass[2:1])
      2'd0:    plane_enabled = frame_filtered;
      2'd1:    plane_enabled = frame_filtered & (filter_levels[17:12] != 6'd0);
      default: plane_enabled = frame_filtered & (filter_levels[23:18] != 6'd0);
    endcase
  end

  assign edge_on     = apply_filter & in_picture & ~picture_edge & plane_enabled;
  assign level_index = decode_luma ? {1'b0, decode_pass[0]} : {1'b1, decode_pass[2]};

  // Level
  logic [5:0] level;

  level_unit u_level (
    .clk                  (clk),
    .index                (level_index),
    .segment              (record[23:21]),
    .reference            (record[19:17]),
    .mode_type            (record[20]),
    .delta_lf             (bank ? delta_lf_bank1 : delta_lf_bank0),
    .filter_levels        (filter_levels),
    .delta_enabled        (delta_enabled),
    .delta_lf_present     (delta_lf_present),
    .delta_lf_multi       (delta_lf_multi),
    .segmentation_enabled (segmentation_enabled),
    .ref_deltas           (ref_deltas),
    .mode_deltas          (mode_deltas),
    .segment_features     (segment_features),
    .level                (level)
  );

  // Flags follow the level unit's three stages
  logic       flag_valid [3];
  logic [2:0] flag_pass [3];
  logic [7:0] flag_block [3];
  logic       flag_edge_on [3];
  logic [2:0] flag_transform [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      flag_valid[0] <= 1'b0;
      flag_valid[1] <= 1'b0;
      flag_valid[2] <= 1'b0;
    end else begin
      flag_valid[0] <= read_valid[2];
      flag_valid[1] <= flag_valid[0];
      flag_valid[2] <= flag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    flag_pass[0]      <= decode_pass;
    flag_block[0]     <= decode_block;
    flag_edge_on[0]   <= edge_on;
    flag_transform[0] <= transform_log;
    for (int k = 1; k < 3; k++) begin
      flag_pass[k]      <= flag_pass[k-1];
      flag_block[k]     <= flag_block[k-1];
      flag_edge_on[k]   <= flag_edge_on[k-1];
      flag_transform[k] <= flag_transform[k-1];
    end
  end

  assign pipeline_busy = read_valid[0] | read_valid[1] | read_valid[2]
                       | flag_valid[0] | flag_valid[1] | flag_valid[2];

  // --------------------------------------------------------------------------
  // Neighbour context: {transform log, level} of each 4x4
  // --------------------------------------------------------------------------

  logic        context_enable;
  logic        context_write;
  logic [7:0]  context_address;
  logic [63:0] context_write_data [2];
  logic [63:0] context_read_data [2];
  logic        context_word;
  logic [2:0]  context_pipe_valid;
  logic [2:0]  context_pipe_word;
  logic        context_load;
  logic        context_load_word;

  logic [8:0] left_luma [16];
  logic [8:0] left_cb [8];
  logic [8:0] left_cr [8];
  logic [8:0] above_luma [16];
  logic [8:0] above_cb [8];
  logic [8:0] above_cr [8];
  logic [8:0] last_entry;

  logic       final_valid;
  logic [2:0] final_pass;
  logic [7:0] final_block;
  logic       final_luma;
  logic [3:0] final_row;
  logic [3:0] final_column;
  logic       final_first;
  logic       final_last;
  logic [8:0] current_entry;
  logic [8:0] previous_entry;
  logic [5:0] final_level;
  logic [2:0] smallest_transform;
  logic [1:0] length;
  logic [7:0] edge_byte;

  assign final_valid   = flag_valid[2];
  assign final_pass    = flag_pass[2];
  assign final_block   = flag_block[2];
  assign final_luma    = (final_pass[2:1] == 2'd0);
  assign final_row     = final_luma ? final_block[7:4] : {1'b0, final_block[5:3]};
  assign final_column  = final_luma ? final_block[3:0] : {1'b0, final_block[2:0]};
  assign final_first   = (final_column == 4'd0);
  assign final_last    = final_luma ? (final_column == 4'd15) : (final_column == 4'd7);
  assign current_entry = {flag_transform[2], level};

  always_comb begin
    case (final_pass)
      3'd0:    previous_entry = final_first ? left_luma[final_row] : last_entry;
      3'd1:    previous_entry = above_luma[final_column];
      3'd2:    previous_entry = final_first ? left_cb[final_row[2:0]] : last_entry;
      3'd3:    previous_entry = above_cb[final_column[2:0]];
      3'd4:    previous_entry = final_first ? left_cr[final_row[2:0]] : last_entry;
      default: previous_entry = above_cr[final_column[2:0]];
    endcase
  end

  // The previous block's level stands in for a level of 0
  assign final_level        = (level != 6'd0) ? level : previous_entry[5:0];
  assign smallest_transform = (flag_transform[2] < previous_entry[8:6]) ? flag_transform[2] : previous_entry[8:6];

  always_comb begin
    if (smallest_transform == 3'd0) begin
      length = 2'd1;
    end else if (smallest_transform == 3'd1 || !final_luma) begin
      length = 2'd2;
    end else begin
      length = 2'd3;
    end
  end

  assign edge_byte = (flag_edge_on[2] && final_level != 6'd0) ? {length, final_level} : 8'd0;

  always_ff @(posedge clk) begin
    if (final_valid) begin
      last_entry <= current_entry;
      case (final_pass)
        3'd0: begin
          if (final_last) begin
            left_luma[final_row] <= current_entry;
          end
        end
        3'd1: above_luma[final_column] <= current_entry;
        3'd2: begin
          if (final_last) begin
            left_cb[final_row[2:0]] <= current_entry;
          end
        end
        3'd3: above_cb[final_column[2:0]] <= current_entry;
        3'd4: begin
          if (final_last) begin
            left_cr[final_row[2:0]] <= current_entry;
          end
        end
        default: above_cr[final_column[2:0]] <= current_entry;
      endcase
    end else if (context_load) begin
      for (int m = 0; m < 2; m++) begin
        for (int half = 0; half < 2; half++) begin
          above_luma[8*m + 4*context_load_word + 2*half]     <= context_read_data[m][32*half +: 9];
          above_luma[8*m + 4*context_load_word + 2*half + 1] <= context_read_data[m][32*half + 9 +: 9];
          above_cb[4*m + 2*context_load_word + half]         <= {1'b0, context_read_data[m][32*half + 18 +: 2],
                                                                 context_read_data[m][32*half + 20 +: 6]};
          above_cr[4*m + 2*context_load_word + half]         <= {1'b0, context_read_data[m][32*half + 18 +: 2],
                                                                 context_read_data[m][32*half + 26 +: 6]};
        end
      end
    end
  end

  // Beat assembly
  logic [55:0] beat_bytes;

  always_ff @(posedge clk) begin
    if (final_valid) begin
      for (int b = 0; b < 7; b++) begin
        if (final_block[2:0] == 3'(b)) begin
          beat_bytes[8*b +: 8] <= edge_byte;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Above-row context RAM: four words per superblock column, two per macro
  // --------------------------------------------------------------------------

  assign context_write   = (state == CONTEXT_WRITE);
  assign context_enable  = (state == HEADER && room && filtered) | (state == CONTEXT_READ) | context_write;
  assign context_word    = (state == CONTEXT_WRITE) ? context_step : (state == CONTEXT_READ);
  assign context_address = {column, context_word};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int half = 0; half < 2; half++) begin
        context_write_data[m][32*half +: 32] = {
          above_cr[4*m + 2*context_word + half][5:0],
          above_cb[4*m + 2*context_word + half][5:0],
          above_cb[4*m + 2*context_word + half][7:6],
          above_luma[8*m + 4*context_word + 2*half + 1],
          above_luma[8*m + 4*context_word + 2*half]
        };
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_pipe_valid <= '0;
    end else begin
      context_pipe_valid <= {context_pipe_valid[1:0], context_enable & ~context_write};
    end
  end

  always_ff @(posedge clk) begin
    context_pipe_word <= {context_pipe_word[1:0], context_word};
  end

  assign context_load      = context_pipe_valid[2];
  assign context_load_word = context_pipe_word[2];

  for (genvar m = 0; m < 2; m++) begin : g_context
    logic macro_reset;

    // A register beside each macro holds its clock gate open in reset. The
    // gate is clocked well ahead of the registers for the macro's input
    // hold, so its enable can't wait for the shared reset tree.
    always_ff @(posedge clk) begin
      macro_reset <= reset;
    end

    sram_256x64 u_context (
      .clk        (clk),
      .reset      (macro_reset),
      .test_mode  (test_mode),
      .enable     (context_enable),
      .write      (context_write),
      .address    (context_address),
      .write_data (context_write_data[m]),
      .read_data  (context_read_data[m])
    );
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  logic [63:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic [63:0] header_beat;

  assign header_beat = {
    30'd0,
    paired ? sharpness : 3'd0,
    frame_number,
    (column == 7'd0 && row == 7'd0),
    (column == columns - 7'd1),
    (column == 7'd0),
    (row == rows - 7'd1),
    (row == 7'd0),
    valid_height,
    valid_width,
    row,
    column
  };

  always_comb begin
    queue_push      = 1'b0;
    queue_push_data = 64'd0;
    if (state == HEADER && room) begin
      queue_push      = 1'b1;
      queue_push_data = header_beat;
    end else if (state == ZEROS && room) begin
      queue_push      = 1'b1;
    end else if (final_valid && final_block[2:0] == 3'd7) begin
      queue_push      = 1'b1;
      queue_push_data = {edge_byte, beat_bytes};
    end
  end

  assign reserve = (state == HEADER && room) | (state == ZEROS && room) | (issue && block[2:0] == 3'd0);

  // The reservation counts queued beats, beats in the pipeline and the output
  // register, so a beat always finds a free entry when it completes.
  logic queue_empty;
  logic output_load;

  assign queue_empty = (queue_count == 3'd0);
  assign output_load = ~queue_empty & (~edge_valid | edge_ready);
  assign queue_pop   = output_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
      reserve_count       <= '0;
      edge_valid          <= 1'b0;
    end else begin
      queue_write_pointer <= queue_write_pointer + 2'(queue_push);
      queue_read_pointer  <= queue_read_pointer + 2'(queue_pop);
      queue_count         <= queue_count + 3'(queue_push) - 3'(queue_pop);
      reserve_count       <= reserve_count + 3'(reserve) - 3'(edge_valid & edge_ready);
      if (output_load) begin
        edge_valid <= 1'b1;
      end else if (edge_ready) begin
        edge_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write_pointer] <= queue_push_data;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (output_load) begin
      edge_data <= queue[queue_read_pointer];
    end
  end

endmodule
