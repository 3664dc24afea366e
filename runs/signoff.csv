name,figure,value
broom_lf,bench_engine_cycles,3277
broom_lf,bench_narrow_superblock_cycles,1428
broom_lf,bench_superblock_cycles,787
broom_lf,cell_area_um2,16475.2
broom_lf,core_area_um2,427964
broom_lf,die_area_um2,431256
broom_lf,excepted_endpoints,656
broom_lf,exceptions,10
broom_lf,hold_slack_ns,0.012044
broom_lf,max_delays_ns,0.909
broom_lf,period_ns,0.909
broom_lf,power_mw,231.249
broom_lf,setup_slack_ns,0.002687
broom_lf,synth_cells,25721
broom_lf,timed_endpoints,70152
broom_lf,wire_length_um,2.12092e+06
lf_engine,bench_engine_cycles,3277
lf_engine,bench_narrow_superblock_cycles,1428
lf_engine,bench_superblock_cycles,787
lf_engine,cell_area_um2,16586.7
lf_engine,core_area_um2,50563.4
lf_engine,die_area_um2,51559.5
lf_engine,excepted_endpoints,0
lf_engine,exceptions,2
lf_engine,hold_slack_ns,0.008231
lf_engine,period_ns,0.909
lf_engine,power_mw,42.4554
lf_engine,setup_slack_ns,0.010604
lf_engine,synth_cells,59852
lf_engine,timed_endpoints,87398
lf_engine,wire_length_um,833638
