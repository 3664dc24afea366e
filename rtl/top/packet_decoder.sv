// ============================================================================
// packet_decoder.sv
// Mode-info beat decoding, frame pairing and record writes
// ============================================================================

module packet_decoder (
  input  logic         clk,
  input  logic         reset,
  input  logic         entropy_reset_core,

  // FIFO head
  input  logic         head_valid,
  input  logic [63:0]  head_data,
  output logic         head_pop,

  // frame starts
  input  logic         frame_valid,
  input  logic [3:0]   frame_number,
  input  logic [19:0]  frame_size,
  output logic         frame_ready,

  // record RAM writes
  output logic         record_write,
  output logic         record_bank,
  output logic [7:0]   record_address,
  output logic [31:0]  record_data,

  // superblock tokens
  output logic         token_valid,
  output logic         token_filtered,
  output logic         token_bank,
  output logic [6:0]   token_column,
  output logic [6:0]   token_row,
  input  logic         token_take,
  input  logic         release_valid,
  input  logic         release_bank,
  input  logic         generator_idle,

  // current frame
  output logic [3:0]   current_number,
  output logic [9:0]   current_width8,
  output logic [9:0]   current_height8,
  output logic [6:0]   current_columns,
  output logic [6:0]   current_rows,
  output logic         current_paired,
  output logic [27:0]  delta_lf_bank0,
  output logic [27:0]  delta_lf_bank1,

  // configuration registers
  output logic [23:0]  filter_levels,
  output logic [2:0]   sharpness,
  output logic         delta_enabled,
  output logic         delta_lf_present,
  output logic         delta_lf_multi,
  output logic         segmentation_enabled,
  output logic [55:0]  ref_deltas,
  output logic [13:0]  mode_deltas,
  output logic [255:0] segment_features
);

  import broom_lf_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    SEEK,
    PACKET,
    HEADER,
    RECORDS,
    TOKEN,
    DRAIN
  } state_t;

  state_t      state;
  logic        pending_valid;
  logic [3:0]  pending_number;
  logic [19:0] pending_size;
  logic        lost;
  logic        complete;
  logic [3:0]  packet_index;
  logic [6:0]  record_beat;
  logic        record_half;
  logic        write_bank;
  logic [1:0]  bank_full;
  logic [6:0]  column;
  logic [6:0]  row;

  // Head decode
  logic [1:0]  head_kind;
  logic [3:0]  head_index;
  logic [3:0]  packet_distance;
  logic        size_match;
  logic        closing_packet;
  logic        header_match;
  logic        last_column;
  logic        last_superblock;

  assign head_kind       = head_data[63:62];
  assign head_index      = head_data[61:58];
  assign packet_distance = head_data[3:0] - current_number;
  assign size_match      = (head_data[23:4] == {current_height8, current_width8});
  assign closing_packet  = (head_data[23:4] == 20'd0);
  assign header_match    = (head_data[3:0] == current_number)
                         & (head_data[38:32] == column)
                         & (head_data[45:39] == row);
  assign last_column     = (column == current_columns - 7'd1);
  assign last_superblock = last_column & (row == current_rows - 7'd1);

  // --------------------------------------------------------------------------
  // Frame start register
  // --------------------------------------------------------------------------

  assign frame_ready = ~pending_valid & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (frame_valid & frame_ready) begin
      pending_valid <= 1'b1;
    end else if (state == IDLE) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_valid & frame_ready) begin
      pending_number <= frame_number;
      pending_size   <= frame_size;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && pending_valid) begin
      current_number  <= pending_number;
      current_width8  <= pending_size[9:0];
      current_height8 <= pending_size[19:10];
      current_columns <= 7'((pending_size[9:0] + 10'd7) >> 3);
      current_rows    <= 7'((pending_size[19:10] + 10'd7) >> 3);
    end
  end

  // --------------------------------------------------------------------------
  // Beat handling
  // --------------------------------------------------------------------------

  logic beat_ignored;
  logic seek_take;

  assign beat_ignored = head_valid & (head_kind == KIND_IGNORED);
  assign seek_take    = head_valid & (head_kind == KIND_PACKET) & (head_index == 4'd0);

  // After a reset of one domain alone no source owes the block another packet. Until the
  // first beat of a packet reaches the head, every other beat is discarded as it arrives,
  // and a frame passes unpaired whenever the stream is empty, unless a header or record beat
  // has been discarded since the reset: the source must follow those with a packet. Both
  // domains in reset at once reset the whole block, and frames then wait as after power-up.
  logic core_reset_seen;
  logic entropy_reset_seen;
  logic reset_alone_start;
  logic no_packet_since_reset;
  logic packet_owed;
  logic nothing_owed;
  logic discard_beat;

  assign reset_alone_start = (reset & ~core_reset_seen) | (entropy_reset_core & ~entropy_reset_seen);

  always_ff @(posedge clk) begin
    core_reset_seen    <= reset;
    entropy_reset_seen <= entropy_reset_core;
    if (reset && entropy_reset_core) begin
      no_packet_since_reset <= 1'b0;
      packet_owed           <= 1'b0;
    end else if (reset_alone_start) begin
      no_packet_since_reset <= 1'b1;
      packet_owed           <= 1'b0;
    end else if (seek_take) begin
      no_packet_since_reset <= 1'b0;
    end else if (no_packet_since_reset && head_valid && head_kind[0]) begin
      packet_owed <= 1'b1;
    end
  end

  assign nothing_owed = no_packet_since_reset & ~packet_owed & ~head_valid;
  assign discard_beat = no_packet_since_reset & head_valid & ~seek_take;

  always_comb begin
    head_pop = 1'b0;
    case (state)
      SEEK: begin
        if (head_valid) begin
          head_pop = ~seek_take | (packet_distance == 4'd0) | packet_distance[3];
        end
      end
      PACKET: begin
        head_pop = ~lost & head_valid
                 & (beat_ignored | (head_kind == KIND_PACKET && head_index == packet_index));
      end
      HEADER: begin
        if (~lost & head_valid) begin
          if (head_kind == KIND_HEADER) begin
            head_pop = ~header_match | ~bank_full[write_bank];
          end else begin
            head_pop = (head_kind != KIND_PACKET);
          end
        end
      end
      RECORDS: begin
        head_pop = ~lost & head_valid & (beat_ignored | (head_kind == KIND_RECORDS && record_half));
      end
      default: begin
        head_pop = discard_beat;
      end
    endcase
  end

  assign record_write   = (state == RECORDS) & ~lost & head_valid & (head_kind == KIND_RECORDS);
  assign record_bank    = write_bank;
  assign record_address = {record_beat, record_half};
  assign record_data    = record_half ? head_data[63:32] : head_data[31:0];

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      lost           <= 1'b0;
      complete       <= 1'b0;
      current_paired <= 1'b0;
      packet_index   <= '0;
      record_beat    <= '0;
      record_half    <= 1'b0;
      write_bank     <= 1'b0;
      bank_full      <= '0;
      token_valid    <= 1'b0;
      column         <= '0;
      row            <= '0;
    end else begin
      // Bank release by the generator
      if (release_valid) begin
        bank_full[release_bank] <= 1'b0;
      end

      if (token_take) begin
        token_valid <= 1'b0;
      end

      // An entropy reset loses the mode info of the frame in flight
      if (entropy_reset_core && state != IDLE && state != SEEK) begin
        lost <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (pending_valid) begin
            state          <= nothing_owed ? TOKEN : SEEK;
            current_paired <= 1'b0;
            lost           <= 1'b0;
            column         <= '0;
            row            <= '0;
          end
        end

        SEEK: begin
          if (seek_take) begin
            if (packet_distance == 4'd0 && size_match) begin
              state          <= PACKET;
              packet_index   <= 4'd1;
              current_paired <= 1'b1;
              lost           <= 1'b0;
            end else if (packet_distance == 4'd0 ? !closing_packet : !packet_distance[3]) begin
              // A closing packet of the frame's own number is passed over
              // like a stale one, so the frame's own packet can still follow.
              state    <= TOKEN;
              complete <= 1'b0;
            end
          end else if (nothing_owed) begin
            state    <= TOKEN;
            complete <= 1'b0;
          end
        end

        PACKET: begin
          if (lost) begin
            state    <= TOKEN;
            complete <= 1'b0;
          end else if (head_valid && !beat_ignored) begin
            if (head_kind == KIND_PACKET && head_index == packet_index) begin
              packet_index <= packet_index + 4'd1;
              if (packet_index == 4'(PACKET_BEATS - 1)) begin
                state <= HEADER;
              end
            end else begin
              state    <= TOKEN;
              complete <= 1'b0;
              lost     <= 1'b1;
            end
          end
        end

        HEADER: begin
          if (lost) begin
            state    <= TOKEN;
            complete <= 1'b0;
          end else if (head_valid) begin
            if (head_kind == KIND_HEADER && header_match && !bank_full[write_bank]) begin
              state       <= RECORDS;
              record_beat <= '0;
              record_half <= 1'b0;
            end else if (head_kind == KIND_PACKET) begin
              state    <= TOKEN;
              complete <= 1'b0;
              lost     <= 1'b1;
            end
          end
        end

        RECORDS: begin
          if (lost) begin
            state    <= TOKEN;
            complete <= 1'b0;
          end else if (head_valid && !beat_ignored) begin
            if (head_kind == KIND_RECORDS) begin
              record_half <= ~record_half;
              if (record_half) begin
                record_beat <= record_beat + 7'd1;
                if (record_beat == 7'(RECORD_BEATS - 1)) begin
                  state    <= TOKEN;
                  complete <= 1'b1;
                end
              end
            end else begin
              // A header or packet cuts the superblock short
              state    <= TOKEN;
              complete <= 1'b0;
              lost     <= 1'b1;
            end
          end
        end

        TOKEN: begin
          if (!token_valid) begin
            token_valid <= 1'b1;
            if (complete) begin
              bank_full[write_bank] <= 1'b1;
              write_bank            <= ~write_bank;
            end
            complete <= 1'b0;

            if (last_column) begin
              column <= '0;
              row    <= row + 7'd1;
            end else begin
              column <= column + 7'd1;
            end

            if (last_superblock) begin
              state <= DRAIN;
            end else if (current_paired && !lost) begin
              state <= HEADER;
            end
          end
        end

        DRAIN: begin
          if (!token_valid && generator_idle) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Token fields
  always_ff @(posedge clk) begin
    if (state == TOKEN && !token_valid) begin
      token_filtered <= complete;
      token_bank     <= write_bank;
      token_column   <= column;
      token_row      <= row;
    end
  end

  // Superblock deltas
  always_ff @(posedge clk) begin
    if (state == HEADER && !lost && head_valid && head_kind == KIND_HEADER && header_match && !bank_full[write_bank]) begin
      if (write_bank) begin
        delta_lf_bank1 <= head_data[31:4];
      end else begin
        delta_lf_bank0 <= head_data[31:4];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == SEEK && seek_take && packet_distance == 4'd0 && size_match) begin
      filter_levels        <= head_data[47:24];
      sharpness            <= head_data[50:48];
      delta_enabled        <= head_data[51];
      delta_lf_present     <= head_data[52];
      delta_lf_multi       <= head_data[53];
      segmentation_enabled <= head_data[54];
    end
  end

  always_ff @(posedge clk) begin
    if (state == PACKET && !lost && head_valid && head_kind == KIND_PACKET && head_index == packet_index) begin
      case (packet_index)
        4'd1: ref_deltas <= head_data[55:0];
        4'd2: mode_deltas <= head_data[13:0];
        default: begin
          for (int s = 0; s < 8; s++) begin
            if (packet_index == 4'(s + 3)) begin
              segment_features[32*s +: 32] <= head_data[31:0];
            end
          end
        end
      endcase
    end
  end

endmodule
