tests/unit/asap7_cell_models.sv
rtl/broom_lf_pkg.sv
rtl/lib/bit_sync.sv
rtl/lib/reset_sync.sv
rtl/lib/clock_gate.sv
rtl/lib/sram_port.sv
rtl/lib/sram_256x32.sv
rtl/lib/sram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x64.sv
rtl/top/reset_block.sv
rtl/top/mode_info_fifo.sv
rtl/top/level_unit.sv
rtl/top/packet_decoder.sv
rtl/top/edge_generator.sv
rtl/top/mode_info_path.sv
tests/unit/mode_info_path_tb.sv
