name,figure,value
cde_engine,bench_block_cycles,4096
cde_engine,bench_latency_cycles,16489
cde_engine,cell_area_um2,12027
cde_engine,core_area_um2,54993
cde_engine,die_area_um2,56023
cde_engine,excepted_endpoints,14
cde_engine,exceptions,10
cde_engine,hold_slack_ns,0.013041
cde_engine,latency_spread_cycles,0
cde_engine,max_delays_ns,3.528
cde_engine,period_ns,1.176
cde_engine,power_mw,86.605
cde_engine,setup_slack_ns,0.030106
cde_engine,synth_cells,63815
cde_engine,timed_endpoints,67559
cde_engine,wire_length_um,3.5443e+05
