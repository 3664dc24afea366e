name,figure,value
lf_engine,bench_engine_cycles,3267
lf_engine,bench_narrow_superblock_cycles,1421
lf_engine,bench_superblock_cycles,787
lf_engine,cell_area_um2,17603.5
lf_engine,core_area_um2,50563.4
lf_engine,die_area_um2,51559.5
lf_engine,excepted_endpoints,0
lf_engine,exceptions,2
lf_engine,hold_slack_ns,0.008425
lf_engine,period_ns,0.909
lf_engine,power_mw,45.058
lf_engine,setup_slack_ns,0.011731
lf_engine,synth_cells,59214
lf_engine,timed_endpoints,87398
lf_engine,wire_length_um,825371
