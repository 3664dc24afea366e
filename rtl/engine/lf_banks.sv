// ============================================================================
// lf_banks.sv
// Two superblock buffers of four banks with arbitration
// ============================================================================

module lf_banks #(
  parameter int                    REQUESTERS = 12,
  parameter logic [REQUESTERS-1:0] URGENT     = '0
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_mode,
  input  logic [REQUESTERS-1:0]        request,
  input  logic [REQUESTERS-1:0][1:0]   request_role,
  input  logic [1:0][1:0]              buffer_owner,
  input  logic [REQUESTERS-1:0]        request_buffer,
  input  logic [REQUESTERS-1:0][1:0]   request_bank,
  input  logic [REQUESTERS-1:0]        request_write,
  input  logic [REQUESTERS-1:0][7:0]   request_address,
  input  logic [REQUESTERS-1:0][127:0] request_data,
  output logic [REQUESTERS-1:0]        grant,
  output logic [REQUESTERS-1:0]        read_valid,
  output logic [REQUESTERS-1:0][2:0]   read_source,
  output logic [7:0][127:0]            read_data
);

  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [7:0][7:0]   bank_address;
  logic [7:0][127:0] bank_write_data;

  // Fixed-priority arbitration per bank
  // Urgent requesters (the strip arrivals) win first, whichever buffer they write. The
  // others belong to a role: 0 processing, 1 loading, 2 draining, 3 free (the shared
  // edge, whose buffer can have any of them). A role only asks for the buffer it owns,
  // so its requesters compete per bank alone, and the free role takes what the owner
  // leaves. Winners are one-hot vectors and the bank inputs an AND-OR of them, which
  // keeps the select shallow.
  logic [2:0][3:0][REQUESTERS-1:0] role_asking;
  logic [2:0][3:0][REQUESTERS-1:0] role_winner;
  logic [7:0][REQUESTERS-1:0]      free_asking;
  logic [7:0][REQUESTERS-1:0]      free_winner;
  logic [7:0][REQUESTERS-1:0]      urgent_asking;
  logic [7:0][REQUESTERS-1:0]      urgent_winner;
  logic [7:0][REQUESTERS-1:0]      winner;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < REQUESTERS; i++) begin
          role_asking[r][b][i] = request[i] && !URGENT[i] && (request_role[i] == 2'(r)) && (request_bank[i] == 2'(b));
        end
        role_winner[r][b] = role_asking[r][b] & ~(role_asking[r][b] - 1'b1);
      end
    end
    for (int m = 0; m < 8; m++) begin
      for (int i = 0; i < REQUESTERS; i++) begin
        free_asking[m][i]   = request[i] && !URGENT[i] && (request_role[i] == 2'd3)
                           && ({request_buffer[i], request_bank[i]} == 3'(m));
        urgent_asking[m][i] = request[i] && URGENT[i] && ({request_buffer[i], request_bank[i]} == 3'(m));
      end
      free_winner[m]   = free_asking[m] & ~(free_asking[m] - 1'b1);
      urgent_winner[m] = urgent_asking[m] & ~(urgent_asking[m] - 1'b1);
      case (buffer_owner[m / 4])
        2'd0:    winner[m] = role_winner[0][m % 4];
        2'd1:    winner[m] = role_winner[1][m % 4];
        2'd2:    winner[m] = role_winner[2][m % 4];
        default: winner[m] = '0;
      endcase
      if (winner[m] == '0) begin
        winner[m] = free_winner[m];
      end
      if (urgent_winner[m] != '0) begin
        winner[m] = urgent_winner[m];
      end
    end
  end

  // Inputs of each bank: the owner role's winner is selected per bank first, then per
  // buffer by its owner
  logic [2:0][3:0]        role_write;
  logic [2:0][3:0][7:0]   role_address;
  logic [2:0][3:0][127:0] role_data;
  logic [7:0]             free_write;
  logic [7:0][7:0]        free_address;
  logic [7:0][127:0]      free_data;
  logic [7:0][7:0]        urgent_address;
  logic [7:0][127:0]      urgent_data;
  logic [7:0]             owner_wins;
  logic [7:0]             urgent_wins;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int b = 0; b < 4; b++) begin
        role_write[r][b]   = 1'b0;
        role_address[r][b] = '0;
        role_data[r][b]    = '0;
        for (int i = 0; i < REQUESTERS; i++) begin
          role_write[r][b]   = role_write[r][b] | (role_winner[r][b][i] & request_write[i]);
          role_address[r][b] = role_address[r][b] | ({8{role_winner[r][b][i]}} & request_address[i]);
          role_data[r][b]    = role_data[r][b] | ({128{role_winner[r][b][i]}} & request_data[i]);
        end
      end
    end
    for (int m = 0; m < 8; m++) begin
      free_write[m]     = 1'b0;
      free_address[m]   = '0;
      free_data[m]      = '0;
      urgent_address[m] = '0;
      urgent_data[m]    = '0;
      for (int i = 0; i < REQUESTERS; i++) begin
        free_write[m]     = free_write[m] | (free_winner[m][i] & request_write[i]);
        free_address[m]   = free_address[m] | ({8{free_winner[m][i]}} & request_address[i]);
        free_data[m]      = free_data[m] | ({128{free_winner[m][i]}} & request_data[i]);
        urgent_address[m] = urgent_address[m] | ({8{urgent_winner[m][i]}} & request_address[i]);
        urgent_data[m]    = urgent_data[m] | ({128{urgent_winner[m][i]}} & request_data[i]);
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int m = 0; m < 8; m++) begin
      grant          = grant | winner[m];
      bank_enable[m] = winner[m] != '0;
      urgent_wins[m] = urgent_winner[m] != '0;
      owner_wins[m]  = (buffer_owner[m / 4] != 2'd3) && (role_winner[buffer_owner[m / 4]][m % 4] != '0);
      if (urgent_wins[m]) begin
        bank_write[m]      = 1'b1;
        bank_address[m]    = urgent_address[m];
        bank_write_data[m] = urgent_data[m];
      end else if (owner_wins[m]) begin
        bank_write[m]      = role_write[buffer_owner[m / 4]][m % 4];
        bank_address[m]    = role_address[buffer_owner[m / 4]][m % 4];
        bank_write_data[m] = role_data[buffer_owner[m / 4]][m % 4];
      end else begin
        bank_write[m]      = free_write[m];
        bank_address[m]    = free_address[m];
        bank_write_data[m] = free_data[m];
      end
    end
  end

  // Macros
  for (genvar m = 0; m < 8; m++) begin : g_bank
    sram_256x128 u_sram (
      .clk        (clk),
      .reset      (reset),
      .test_mode  (test_mode),
      .enable     (bank_enable[m]),
      .write      (bank_write[m]),
      .address    (bank_address[m]),
      .write_data (bank_write_data[m]),
      .read_data  (read_data[m])
    );
  end

  // Read return, three cycles after the grant
  logic [2:0][REQUESTERS-1:0]      pending;
  logic [2:0][REQUESTERS-1:0][2:0] pending_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending[0] <= grant & ~request_write;
      pending[1] <= pending[0];
      pending[2] <= pending[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUESTERS; i++) begin
      pending_bank[0][i] <= {request_buffer[i], request_bank[i]};
    end
    pending_bank[1] <= pending_bank[0];
    pending_bank[2] <= pending_bank[1];
  end

  // Each reader selects its word from read_data by read_source, {buffer, bank}
  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      read_valid[i]  = pending[2][i];
      read_source[i] = pending_bank[2][i];
    end
  end

endmodule
