name,figure,value
cde_engine,bench_block_cycles,4096
cde_engine,bench_latency_cycles,16489
cde_engine,cell_area_um2,12023.4
cde_engine,core_area_um2,54992.6
cde_engine,die_area_um2,56023.3
cde_engine,excepted_endpoints,14
cde_engine,exceptions,10
cde_engine,hold_slack_ns,0.011945
cde_engine,latency_spread_cycles,0
cde_engine,max_delays_ns,3.528
cde_engine,period_ns,1.176
cde_engine,power_mw,86.7787
cde_engine,setup_slack_ns,0.040628
cde_engine,synth_cells,63815
cde_engine,timed_endpoints,67559
cde_engine,wire_length_um,355022
cde_engine_1_5,bench_block_cycles,4096
cde_engine_1_5,bench_latency_cycles,16489
cde_engine_1_5,cell_area_um2,12024.4
cde_engine_1_5,core_area_um2,54992.6
cde_engine_1_5,die_area_um2,56023.3
cde_engine_1_5,excepted_endpoints,14
cde_engine_1_5,exceptions,10
cde_engine_1_5,hold_slack_ns,0.012259
cde_engine_1_5,latency_spread_cycles,0
cde_engine_1_5,max_delays_ns,3.528
cde_engine_1_5,period_ns,1.176
cde_engine_1_5,power_mw,80.5333
cde_engine_1_5,setup_slack_ns,0.039927
cde_engine_1_5,synth_cells,63962
cde_engine_1_5,timed_endpoints,67695
cde_engine_1_5,wire_length_um,345134
cde_engine_1_6,bench_block_cycles,4096
cde_engine_1_6,bench_latency_cycles,16504
cde_engine_1_6,cell_area_um2,13697.8
cde_engine_1_6,core_area_um2,58129.9
cde_engine_1_6,die_area_um2,59189.7
cde_engine_1_6,excepted_endpoints,14
cde_engine_1_6,exceptions,10
cde_engine_1_6,hold_slack_ns,0.012304
cde_engine_1_6,latency_spread_cycles,0
cde_engine_1_6,max_delays_ns,3
cde_engine_1_6,period_ns,1
cde_engine_1_6,power_mw,98.4164
cde_engine_1_6,setup_slack_ns,0.01024
cde_engine_1_6,synth_cells,74077
cde_engine_1_6,timed_endpoints,77277
cde_engine_1_6,wire_length_um,374624
cde_engine_1g,bench_block_cycles,4096
cde_engine_1g,bench_latency_cycles,16504
cde_engine_1g,cell_area_um2,13582.9
cde_engine_1g,core_area_um2,58129.9
cde_engine_1g,die_area_um2,59189.7
cde_engine_1g,excepted_endpoints,14
cde_engine_1g,exceptions,10
cde_engine_1g,hold_slack_ns,0.00792
cde_engine_1g,latency_spread_cycles,0
cde_engine_1g,max_delays_ns,3
cde_engine_1g,period_ns,1
cde_engine_1g,power_mw,106.408
cde_engine_1g,setup_slack_ns,0.017388
cde_engine_1g,synth_cells,72958
cde_engine_1g,timed_endpoints,77273
cde_engine_1g,wire_length_um,395283
cde_engine_revision1,bench_block_cycles,4096
cde_engine_revision1,bench_latency_cycles,16489
cde_engine_revision1,cell_area_um2,12112.3
cde_engine_revision1,core_area_um2,54992.6
cde_engine_revision1,die_area_um2,56023.3
cde_engine_revision1,excepted_endpoints,14
cde_engine_revision1,exceptions,10
cde_engine_revision1,hold_slack_ns,0.012774
cde_engine_revision1,latency_spread_cycles,0
cde_engine_revision1,max_delays_ns,3.528
cde_engine_revision1,period_ns,1.176
cde_engine_revision1,power_mw,86.9939
cde_engine_revision1,setup_slack_ns,0.03898
cde_engine_revision1,synth_cells,63946
cde_engine_revision1,timed_endpoints,67687
cde_engine_revision1,wire_length_um,365269
cde_engine_sat,bench_block_cycles,4096
cde_engine_sat,bench_latency_cycles,16489
cde_engine_sat,cell_area_um2,12034.1
cde_engine_sat,core_area_um2,54992.6
cde_engine_sat,die_area_um2,56023.3
cde_engine_sat,excepted_endpoints,14
cde_engine_sat,exceptions,10
cde_engine_sat,hold_slack_ns,0.007538
cde_engine_sat,latency_spread_cycles,0
cde_engine_sat,max_delays_ns,3.528
cde_engine_sat,period_ns,1.176
cde_engine_sat,power_mw,86.7933
cde_engine_sat,setup_slack_ns,0.040633
cde_engine_sat,synth_cells,63775
cde_engine_sat,timed_endpoints,67595
cde_engine_sat,wire_length_um,357544
cde_engine_spares,bench_block_cycles,4096
cde_engine_spares,bench_latency_cycles,16489
cde_engine_spares,cell_area_um2,12112.3
cde_engine_spares,core_area_um2,54992.6
cde_engine_spares,die_area_um2,56023.3
cde_engine_spares,excepted_endpoints,14
cde_engine_spares,exceptions,10
cde_engine_spares,hold_slack_ns,0.012774
cde_engine_spares,latency_spread_cycles,0
cde_engine_spares,max_delays_ns,3.528
cde_engine_spares,period_ns,1.176
cde_engine_spares,power_mw,86.9937
cde_engine_spares,setup_slack_ns,0.03898
cde_engine_spares,synth_cells,64024
cde_engine_spares,timed_endpoints,67683
cde_engine_spares,wire_length_um,365011
