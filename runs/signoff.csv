name,figure,value
lf_engine,bench_engine_cycles,3277
lf_engine,bench_narrow_superblock_cycles,1428
lf_engine,bench_superblock_cycles,787
lf_engine,cell_area_um2,17587
lf_engine,core_area_um2,50563.4
lf_engine,die_area_um2,51559.5
lf_engine,excepted_endpoints,0
lf_engine,exceptions,2
lf_engine,hold_slack_ns,0.00849
lf_engine,period_ns,0.909
lf_engine,power_mw,44.6766
lf_engine,setup_slack_ns,0.01144
lf_engine,synth_cells,59214
lf_engine,timed_endpoints,87398
lf_engine,wire_length_um,825231
