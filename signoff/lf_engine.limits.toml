# lf_engine, the filter-engine partition (four placed at the top)
kind = "block"
kit = "asap7"
cells = 60000                      # planned size from the first synthesis at 8 transpose columns (estimate 26,000)

[limits]
ir_drop_pct = 1.0                  # the partition's share of 2% per rail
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
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 1.5

[[goal]]
figure = "bench_engine_cycles"     # worst-case superblock, all 4x4 transforms
max = 3400

[[goal]]
figure = "die_area_um2"            # outline at 56% utilization, set at RTL freeze
max = 51700
