name,figure,value
tcu,bench_trace_bits_per_cycle,253.65
tcu,bench_trace_lost_records,0
tcu,cell_area_um2,12296.3
tcu,core_area_um2,59340.7
tcu,die_area_um2,60611.4
tcu,excepted_endpoints,562
tcu,exceptions,12
tcu,hold_slack_ns,0.010342
tcu,max_delays_ns,0.952
tcu,period_ns,0.952
tcu,power_mw,63.0538
tcu,setup_slack_ns,0.023682
tcu,synth_cells,70379
tcu,timed_endpoints,59526
tcu,wire_length_um,924463
tcu_eco1,bench_trace_bits_per_cycle,253.65
tcu_eco1,bench_trace_lost_records,0
tcu_eco1,cell_area_um2,12302.1
tcu_eco1,core_area_um2,59340.7
tcu_eco1,die_area_um2,60611.4
tcu_eco1,eco_cells,96
tcu_eco1,excepted_endpoints,562
tcu_eco1,exceptions,12
tcu_eco1,hold_slack_ns,0.00719
tcu_eco1,max_delays_ns,0.952
tcu_eco1,period_ns,0.952
tcu_eco1,power_mw,63.1729
tcu_eco1,setup_slack_ns,0.022373
tcu_eco1,synth_cells,71515
tcu_eco1,timed_endpoints,59526
tcu_eco1,wire_length_um,926284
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
tcu_eco2,bench_trace_bits_per_cycle,253.65
tcu_eco2,bench_trace_lost_records,0
tcu_eco2,cell_area_um2,12196.6
tcu_eco2,core_area_um2,59340.7
tcu_eco2,die_area_um2,60611.4
tcu_eco2,eco_cells,242
tcu_eco2,excepted_endpoints,562
tcu_eco2,exceptions,12
tcu_eco2,hold_slack_ns,0.003781
tcu_eco2,max_delays_ns,0.952
tcu_eco2,period_ns,0.952
tcu_eco2,power_mw,62.7366
tcu_eco2,setup_slack_ns,0.024612
tcu_eco2,synth_cells,71587
tcu_eco2,timed_endpoints,59750
tcu_eco2,wire_length_um,931781
tcu_wide,bench_trace_bits_per_cycle,253.58
tcu_wide,bench_trace_lost_records,0
tcu_wide,cell_area_um2,12727.2
tcu_wide,core_area_um2,59340.7
tcu_wide,die_area_um2,60611.4
tcu_wide,excepted_endpoints,562
tcu_wide,exceptions,12
tcu_wide,hold_slack_ns,0.008296
tcu_wide,max_delays_ns,0.952
tcu_wide,period_ns,0.952
tcu_wide,power_mw,59.3034
tcu_wide,setup_slack_ns,0.014373
tcu_wide,synth_cells,72371
tcu_wide,timed_endpoints,63196
tcu_wide,wire_length_um,1.04467e+06
tcu_wide_eco1,bench_trace_bits_per_cycle,253.58
tcu_wide_eco1,bench_trace_lost_records,0
tcu_wide_eco1,cell_area_um2,12737.8
tcu_wide_eco1,core_area_um2,59340.7
tcu_wide_eco1,die_area_um2,60611.4
tcu_wide_eco1,eco_cells,113
tcu_wide_eco1,excepted_endpoints,562
tcu_wide_eco1,exceptions,12
tcu_wide_eco1,hold_slack_ns,0.008296
tcu_wide_eco1,max_delays_ns,0.952
tcu_wide_eco1,period_ns,0.952
tcu_wide_eco1,power_mw,59.3143
tcu_wide_eco1,setup_slack_ns,0.014425
tcu_wide_eco1,synth_cells,72663
tcu_wide_eco1,timed_endpoints,63196
tcu_wide_eco1,wire_length_um,1.04657e+06
tcu_wide_eco2,bench_trace_bits_per_cycle,253.58
tcu_wide_eco2,bench_trace_lost_records,0
tcu_wide_eco2,cell_area_um2,12765
tcu_wide_eco2,core_area_um2,59340.7
tcu_wide_eco2,die_area_um2,60611.4
tcu_wide_eco2,eco_cells,232
tcu_wide_eco2,excepted_endpoints,562
tcu_wide_eco2,exceptions,12
tcu_wide_eco2,hold_slack_ns,0.008018
tcu_wide_eco2,max_delays_ns,0.952
tcu_wide_eco2,period_ns,0.952
tcu_wide_eco2,power_mw,59.3488
tcu_wide_eco2,setup_slack_ns,0.014827
tcu_wide_eco2,synth_cells,72432
tcu_wide_eco2,timed_endpoints,63324
tcu_wide_eco2,wire_length_um,1.05206e+06
