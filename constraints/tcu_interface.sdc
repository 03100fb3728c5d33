# Ports, derates and crossings shared by every mode of tcu (ps, fF)

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The trace SRAMs have a typical view only, so their arcs carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# North edge, core_clk
set core_side [at_mean_arrival core_clk]
set retirement_inputs [get_ports {ret_valid[*] ret_record[*]}]
set_input_delay {*}$core_side -max 430 $retirement_inputs
set_input_delay {*}$core_side -min 0 $retirement_inputs
set breakpoint_outputs [get_ports {bp_req bp_slot[*]}]
set_output_delay {*}$core_side -max 475 $breakpoint_outputs
set_output_delay {*}$core_side -min 0 $breakpoint_outputs

# South edge, dbg_clk
set debug_side [at_mean_arrival dbg_clk]
set link_inputs [get_ports {link_in_valid link_in_data[*] link_out_ready}]
set_input_delay {*}$debug_side -max 1140 $link_inputs
set_input_delay {*}$debug_side -min 0 $link_inputs
set link_outputs [get_ports {link_in_ready link_out_valid link_out_data[*]}]
set_output_delay {*}$debug_side -max 1140 $link_outputs
set_output_delay {*}$debug_side -min 0 $link_outputs

# West edge, scan data
# Chains 0 to 21 shift on core_clk and chains 22 and 23 on dbg_clk. The tester's pads and board
# take 30% of the 10 ns shift period at each end.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_side -max 3000 $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max 3000 $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set debug_scan_in [get_ports {scan_in[22] scan_in[23]}]
set debug_scan_out [get_ports {scan_out[22] scan_out[23]}]
set_input_delay {*}$debug_side -max 3000 $debug_scan_in
set_input_delay {*}$debug_side -min 0 $debug_scan_in
set_output_delay {*}$debug_side -max 3000 $debug_scan_out
set_output_delay {*}$debug_side -min 0 $debug_scan_out

# Crossings between core_clk and dbg_clk
# Gray pointers, FIFO words and reset handshakes from the core side land on tcu_sync first
# stages or on words held stable under a synchronized pointer, so one core period bounds them.
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dbg_clk]
# The same crossings, core to debug, have no hold relation between the unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dbg_clk]
# Gray pointers, FIFO words and reset handshakes from the debug side, bounded as above.
set_max_delay 952 -ignore_clock_latency -from [get_clocks dbg_clk] -to [get_clocks core_clk]
# The same crossings, debug to core, have no hold relation between the unrelated clocks.
set_false_path -hold -from [get_clocks dbg_clk] -to [get_clocks core_clk]

# Asynchronous resets
# core_rst_n and dbg_rst_n are asynchronous at the pins and enter through tcu_sync (or, in
# test_mode, the registered reset tree); one core period keeps the skew between first stages small.
set_max_delay 952 -ignore_clock_latency -from [get_ports {core_rst_n dbg_rst_n}]
# A reset pin has no clock, so it has no hold relation to the registers that sample it.
set_false_path -hold -from [get_ports {core_rst_n dbg_rst_n}]
