name,figure,value
mxu,bench_dot_depth,2
mxu,bench_drain_cycles,55
mxu,bench_macs_per_cycle,128
mxu,cell_area_um2,3606.36
mxu,core_area_um2,236361
mxu,die_area_um2,238487
mxu,excepted_endpoints,32
mxu,exceptions,13
mxu,hold_slack_ns,0.01141
mxu,macs_per_cycle_per_depth,64
mxu,max_delays_ns,0.8889
mxu,period_ns,0.8889
mxu,power_mw,201.197
mxu,setup_slack_ns,0.054715
mxu,synth_cells,13884
mxu,timed_endpoints,33384
mxu,wire_length_um,333938
mxu_eco1,bench_dot_depth,2
mxu_eco1,bench_drain_cycles,55
mxu_eco1,bench_macs_per_cycle,128
mxu_eco1,cell_area_um2,3606.36
mxu_eco1,core_area_um2,236361
mxu_eco1,die_area_um2,238487
mxu_eco1,excepted_endpoints,32
mxu_eco1,exceptions,13
mxu_eco1,hold_slack_ns,0.01141
mxu_eco1,macs_per_cycle_per_depth,64
mxu_eco1,max_delays_ns,0.8889
mxu_eco1,period_ns,0.8889
mxu_eco1,power_mw,201.203
mxu_eco1,setup_slack_ns,0.054715
mxu_eco1,synth_cells,13884
mxu_eco1,timed_endpoints,33384
mxu_eco1,wire_length_um,333946
mxu_tile,bench_dot_depth,2
mxu_tile,bench_drain_cycles,55
mxu_tile,bench_macs_per_cycle,128
mxu_tile,cell_area_um2,4554.05
mxu_tile,core_area_um2,7757.03
mxu_tile,die_area_um2,7842.87
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.009371
mxu_tile,period_ns,0.8889
mxu_tile,power_mw,11.6256
mxu_tile,setup_slack_ns,0.030354
mxu_tile,synth_cells,28853
mxu_tile,timed_endpoints,21020
mxu_tile,wire_length_um,143833
