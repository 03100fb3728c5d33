name,figure,value
tcu,bench_trace_bits_per_cycle,253.65
tcu,bench_trace_lost_records,0
tcu,cell_area_um2,12474.4
tcu,core_area_um2,59228.3
tcu,die_area_um2,60497.1
tcu,excepted_endpoints,562
tcu,exceptions,12
tcu,hold_slack_ns,0.014317
tcu,max_delays_ns,0.952
tcu,period_ns,0.952
tcu,power_mw,69.7489
tcu,setup_slack_ns,0.044022
tcu,synth_cells,72206
tcu,timed_endpoints,59414
tcu,wire_length_um,934002
