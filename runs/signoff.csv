name,figure,value
tcu,bench_trace_bits_per_cycle,252.82
tcu,bench_trace_lost_records,0
tcu,cell_area_um2,12196.9
tcu,core_area_um2,59340.7
tcu,die_area_um2,60611.4
tcu,excepted_endpoints,562
tcu,exceptions,12
tcu,hold_slack_ns,0.004543
tcu,max_delays_ns,0.952
tcu,period_ns,0.952
tcu,power_mw,63.2992
tcu,setup_slack_ns,0.012252
tcu,synth_cells,70753
tcu,timed_endpoints,59622
tcu,wire_length_um,954337
tcu_eco1,bench_trace_bits_per_cycle,252.82
tcu_eco1,bench_trace_lost_records,0
tcu_eco1,cell_area_um2,12208.6
tcu_eco1,core_area_um2,59340.7
tcu_eco1,die_area_um2,60611.4
tcu_eco1,eco_cells,139
tcu_eco1,excepted_endpoints,562
tcu_eco1,exceptions,12
tcu_eco1,hold_slack_ns,0.00461
tcu_eco1,max_delays_ns,0.952
tcu_eco1,period_ns,0.952
tcu_eco1,power_mw,63.3141
tcu_eco1,setup_slack_ns,0.011952
tcu_eco1,synth_cells,71826
tcu_eco1,timed_endpoints,59622
tcu_eco1,wire_length_um,956047
tcu_eco1_metal,bench_trace_bits_per_cycle,253.65
tcu_eco1_metal,bench_trace_lost_records,0
tcu_eco1_metal,cell_area_um2,12160.7
tcu_eco1_metal,core_area_um2,59340.7
tcu_eco1_metal,die_area_um2,60611.4
tcu_eco1_metal,eco_cells,0
tcu_eco1_metal,excepted_endpoints,562
tcu_eco1_metal,exceptions,12
tcu_eco1_metal,hold_slack_ns,0.003781
tcu_eco1_metal,max_delays_ns,0.952
tcu_eco1_metal,period_ns,0.952
tcu_eco1_metal,power_mw,62.6953
tcu_eco1_metal,setup_slack_ns,-0.222344
tcu_eco1_metal,synth_cells,71515
tcu_eco1_metal,timed_endpoints,59622
tcu_eco1_metal,wire_length_um,926646
tcu_eco2,bench_trace_bits_per_cycle,252.82
tcu_eco2,bench_trace_lost_records,0
tcu_eco2,cell_area_um2,12235.6
tcu_eco2,core_area_um2,59340.7
tcu_eco2,die_area_um2,60611.4
tcu_eco2,eco_cells,225
tcu_eco2,excepted_endpoints,562
tcu_eco2,exceptions,12
tcu_eco2,hold_slack_ns,0.004607
tcu_eco2,max_delays_ns,0.952
tcu_eco2,period_ns,0.952
tcu_eco2,power_mw,63.3511
tcu_eco2,setup_slack_ns,0.007957
tcu_eco2,synth_cells,72145
tcu_eco2,timed_endpoints,59750
tcu_eco2,wire_length_um,961662
tcu_wide,bench_trace_bits_per_cycle,252.79
tcu_wide,bench_trace_lost_records,0
tcu_wide,cell_area_um2,12979
tcu_wide,core_area_um2,59340.7
tcu_wide,die_area_um2,60611.4
tcu_wide,excepted_endpoints,562
tcu_wide,exceptions,12
tcu_wide,hold_slack_ns,0.008836
tcu_wide,max_delays_ns,0.952
tcu_wide,period_ns,0.952
tcu_wide,power_mw,59.4244
tcu_wide,setup_slack_ns,0.004978
tcu_wide,synth_cells,72473
tcu_wide,timed_endpoints,63202
tcu_wide,wire_length_um,1.06847e+06
tcu_wide_eco1,bench_trace_bits_per_cycle,252.79
tcu_wide_eco1,bench_trace_lost_records,0
tcu_wide_eco1,cell_area_um2,12989.6
tcu_wide_eco1,core_area_um2,59340.7
tcu_wide_eco1,die_area_um2,60611.4
tcu_wide_eco1,eco_cells,127
tcu_wide_eco1,excepted_endpoints,562
tcu_wide_eco1,exceptions,12
tcu_wide_eco1,hold_slack_ns,0.008836
tcu_wide_eco1,max_delays_ns,0.952
tcu_wide_eco1,period_ns,0.952
tcu_wide_eco1,power_mw,59.438
tcu_wide_eco1,setup_slack_ns,0.004978
tcu_wide_eco1,synth_cells,73092
tcu_wide_eco1,timed_endpoints,63202
tcu_wide_eco1,wire_length_um,1.06969e+06
tcu_wide_eco2,bench_trace_bits_per_cycle,252.79
tcu_wide_eco2,bench_trace_lost_records,0
tcu_wide_eco2,cell_area_um2,13016.9
tcu_wide_eco2,core_area_um2,59340.7
tcu_wide_eco2,die_area_um2,60611.4
tcu_wide_eco2,eco_cells,232
tcu_wide_eco2,excepted_endpoints,562
tcu_wide_eco2,exceptions,12
tcu_wide_eco2,hold_slack_ns,0.008311
tcu_wide_eco2,max_delays_ns,0.952
tcu_wide_eco2,period_ns,0.952
tcu_wide_eco2,power_mw,59.4735
tcu_wide_eco2,setup_slack_ns,0.004978
tcu_wide_eco2,synth_cells,73208
tcu_wide_eco2,timed_endpoints,63330
tcu_wide_eco2,wire_length_um,1.07442e+06
