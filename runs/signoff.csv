name,figure,value
tcu,bench_trace_bits_per_cycle,253.65
tcu,bench_trace_lost_records,0
tcu,cell_area_um2,12432.7
tcu,core_area_um2,59340.7
tcu,die_area_um2,60611.4
tcu,excepted_endpoints,562
tcu,exceptions,12
tcu,hold_slack_ns,0.012806
tcu,max_delays_ns,0.952
tcu,period_ns,0.952
tcu,power_mw,69.0958
tcu,setup_slack_ns,0.018109
tcu,synth_cells,73263
tcu,timed_endpoints,59402
tcu,wire_length_um,925978
tcu_eco1,bench_trace_bits_per_cycle,253.65
tcu_eco1,bench_trace_lost_records,0
tcu_eco1,cell_area_um2,12441.2
tcu_eco1,core_area_um2,59340.7
tcu_eco1,die_area_um2,60611.4
tcu_eco1,eco_cells,117
tcu_eco1,excepted_endpoints,562
tcu_eco1,exceptions,12
tcu_eco1,hold_slack_ns,0.00841
tcu_eco1,max_delays_ns,0.952
tcu_eco1,period_ns,0.952
tcu_eco1,power_mw,69.7119
tcu_eco1,setup_slack_ns,0.022772
tcu_eco1,synth_cells,73069
tcu_eco1,timed_endpoints,59402
tcu_eco1,wire_length_um,928628
tcu_eco2,bench_trace_bits_per_cycle,253.65
tcu_eco2,bench_trace_lost_records,0
tcu_eco2,cell_area_um2,12466.5
tcu_eco2,core_area_um2,59340.7
tcu_eco2,die_area_um2,60611.4
tcu_eco2,eco_cells,292
tcu_eco2,excepted_endpoints,562
tcu_eco2,exceptions,12
tcu_eco2,hold_slack_ns,0.001524
tcu_eco2,max_delays_ns,0.952
tcu_eco2,period_ns,0.952
tcu_eco2,power_mw,69.7424
tcu_eco2,setup_slack_ns,0.033264
tcu_eco2,synth_cells,72981
tcu_eco2,timed_endpoints,59530
tcu_eco2,wire_length_um,936946
