// ============================================================================
// line_banks.sv
// Line-buffer macros, bank select and crossbar registers
// ============================================================================

module line_banks #(
  parameter int BANKS       = 13,
  parameter int GROUP_BANKS = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_mode,

  input  logic              access_valid,
  input  logic              access_write,
  input  logic [11:0]       access_address,
  input  logic [239:0]      access_data,
  input  logic [1:0]        access_engine,

  // crossbar registers under the partitions
  output logic [3:0][239:0] line_data,
  output logic [3:0]        line_data_valid
);

  localparam int GROUPS = (BANKS + GROUP_BANKS - 1) / GROUP_BANKS;

  logic [BANKS-1:0] bank_enable;
  logic [239:0]     bank_read_data [BANKS];
  logic             macro_read_valid;
  logic [1:0]       macro_engine;
  logic [BANKS-1:0] macro_bank;
  logic             select_read_valid;
  logic [1:0]       select_engine;
  logic [BANKS-1:0] select_bank;
  logic             group_read_valid;
  logic [1:0]       group_engine;
  logic [GROUPS-1:0]        group_hit;
  logic [GROUPS-1:0][239:0] group_data;
  logic [239:0]     selected;
  logic             bank_data_valid;
  logic [1:0]       bank_data_engine;
  logic [239:0]     bank_data;

  // ==========================================================================
  // Macros
  // ==========================================================================

  // access_address holds the bank in [11:8] and the row in [7:0].
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic macro_reset;

    assign bank_enable[b] = access_valid && access_address[11:8] == 4'(b);

    // A register beside each macro holds its clock gate open in reset. The
    // gate is clocked well ahead of the registers for the macro's input
    // hold, so its enable can't wait for the shared reset tree.
    always_ff @(posedge clk) begin
      macro_reset <= reset;
    end

    sram_256x256 #(
      .DATA_BITS       (broom_lf_pkg::LINE_DATA_BITS),
      .OUTPUT_REGISTER (1'b0)
    ) u_sram (
      .clk        (clk),
      .reset      (macro_reset),
      .test_mode  (test_mode),
      .enable     (bank_enable[b]),
      .write      (access_write),
      .address    (access_address[7:0]),
      .write_data (access_data),
      .read_data  (bank_read_data[b])
    );
  end

  // ==========================================================================
  // Read tags
  // ==========================================================================

  // Follow each read through the wrapper's input register and the macro.
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_read_valid  <= 1'b0;
      select_read_valid <= 1'b0;
    end else begin
      macro_read_valid  <= access_valid && !access_write;
      select_read_valid <= macro_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && !access_write) begin
      macro_engine <= access_engine;
      macro_bank   <= bank_enable;
    end
    if (macro_read_valid) begin
      select_engine <= macro_engine;
      select_bank   <= macro_bank;
    end
  end

  // ==========================================================================
  // Group select registers
  // ==========================================================================

  // The thirteen macros span about 500 um, too far for one select into one
  // register in a cycle. Each group of four neighbouring macros is selected
  // and registered beside its macros first, which adds one cycle to a read
  // (four of the five cycles allowed from the macro to the engine's port).
  always_ff @(posedge clk) begin
    if (reset) begin
      group_read_valid <= 1'b0;
    end else begin
      group_read_valid <= select_read_valid;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [239:0] group_selected;
    logic         group_selected_hit;

    always_comb begin
      group_selected     = '0;
      group_selected_hit = 1'b0;
      for (int b = g * GROUP_BANKS; b < (g + 1) * GROUP_BANKS && b < BANKS; b++) begin
        group_selected     = group_selected | (bank_read_data[b] & {240{select_bank[b]}});
        group_selected_hit = group_selected_hit | select_bank[b];
      end
    end

    always_ff @(posedge clk) begin
      if (select_read_valid) begin
        group_data[g] <= group_selected;
        group_hit[g]  <= group_selected_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_read_valid) begin
      group_engine <= select_engine;
    end
  end

  // ==========================================================================
  // Bank select and bank data register
  // ==========================================================================

  always_comb begin
    selected = '0;
    for (int g = 0; g < GROUPS; g++) begin
      selected = selected | (group_data[g] & {240{group_hit[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_data_valid <= 1'b0;
    end else begin
      bank_data_valid <= group_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_read_valid) begin
      bank_data        <= selected;
      bank_data_engine <= group_engine;
    end
  end

  // ==========================================================================
  // Crossbar registers
  // ==========================================================================

  // Held inverted, so the bank data register drives them and they drive the
  // partition pins with no inverters in between.
  logic [3:0][239:0] crossbar_inverted;
  logic [3:0]        crossbar_load;

  for (genvar k = 0; k < 4; k++) begin : g_crossbar
    assign crossbar_load[k] = bank_data_valid && bank_data_engine == 2'(k);

    always_ff @(posedge clk) begin
      if (reset) begin
        line_data_valid[k] <= 1'b0;
      end else begin
        line_data_valid[k] <= crossbar_load[k];
      end
    end

    always_ff @(posedge clk) begin
      if (crossbar_load[k]) begin
        crossbar_inverted[k] <= ~bank_data;
      end
    end

    assign line_data[k] = ~crossbar_inverted[k];
  end

endmodule
