# broom_lf, the top: spine, line buffer and four lf_engine partitions
kind = "block"
kit = "asap7"
cells = 26000                      # planned size from the first synthesis (estimate 17,000)

[limits]
ir_drop_pct = 1.0                  # the top's share of 2% per rail
clock_slew_ps = 40

[timing]
max_slew_ns = 0.070
max_delay_ns = 0.909

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["entropy_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["pixel_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["mode_info_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_256x256 = 2.5
fakeram7_256x32 = 0.6
fakeram_256x64 = 0.6

[[goal]]
figure = "bench_superblock_cycles" # mean interval between output units, worst-case traffic
max = 850

[[goal]]
figure = "die_area_um2"            # partition row with 8 um channels over the spine, set at RTL freeze
max = 432000
