# tcu constraints for placement and routing (ps, fF)

# Clocks
create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name dbg_clk -period 2857 [get_ports dbg_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 85 [get_clocks dbg_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk dbg_clk}]

# ECO 1 reserve: the registers that ECO 1 changes are timed with 125 ps more setup uncertainty than
# core_clk's 28 ps, so that placement, the tree's repair and the routed repair keep at least the 95 ps
# of the reserve for the patch. This tightens the flow only; sign-off times these registers at core_clk's own uncertainty,
# and the flow's reports take the reserve off again before they give slack.
source constraints/tcu_reserve.tcl
set_clock_uncertainty -setup [expr {28 + $eco1_aim_ps}] [eco1_clock_pins]
set_clock_uncertainty -setup [expr {28 + $eco1_flag_margin_ps}] [eco1_flag_clock_pins]
set_max_delay $eco1_tap_ps -ignore_clock_latency -to [eco1_tap_pins]
set_max_delay $eco1_open_ps -ignore_clock_latency -to [eco1_open_pins]
set_load $eco1_tap_load_ff [eco1_tap_nets]
set_load $eco1_open_load_ff [eco1_open_nets]

# scan_en and test_mode get no case analysis here, so the flow also times and repairs the shift
# paths (hold above all) at the functional clocks. Sign-off holds them by case analysis per mode.

source constraints/tcu_interface.sdc

# Scan data
# Only hold is timed at the scan ports in the flow; shift mode checks setup at its 10 ns period.
set_false_path -setup -from [get_ports {scan_in[*]}]
# The same for the chain outputs.
set_false_path -setup -to [get_ports {scan_out[*]}]
