# tcu scan shift mode (ps, fF)

# Clocks
# The tester drives both clock ports at 100 MHz in shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name dbg_clk -period 10000 [get_ports dbg_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 85 [get_clocks dbg_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk dbg_clk}]

# Test pins
# Shift mode: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

source constraints/tcu_interface.sdc
