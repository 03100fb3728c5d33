name,figure,value
tcu,bench_trace_bits_per_cycle,253.66
tcu,bench_trace_lost_records,0
tcu,cell_area_um2,12411.4
tcu,core_area_um2,59112.4
tcu,die_area_um2,60380.8
tcu,excepted_endpoints,562
tcu,exceptions,12
tcu,hold_slack_ns,0.009915
tcu,max_delays_ns,0.952
tcu,period_ns,0.952
tcu,power_mw,69.6975
tcu,setup_slack_ns,0.032047
tcu,synth_cells,71154
tcu,timed_endpoints,60090
tcu,wire_length_um,948161
