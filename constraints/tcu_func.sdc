# tcu functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name dbg_clk -period 2857 [get_ports dbg_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 85 [get_clocks dbg_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk dbg_clk}]

# Test pins
# Functional mode: every scan flop takes its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers stay in the reset path.
set_case_analysis 0 [get_ports test_mode]

source constraints/tcu_interface.sdc

# Scan data
# scan_en is 0 here, so no flop samples scan_in; its budget holds in shift mode only.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out carries no functional result here; its budget holds in shift mode only.
set_false_path -to [get_ports {scan_out[*]}]
