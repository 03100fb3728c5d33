# ECO 1 on the routed database of the base revision: the first breakpoint of a group stops the slots
# after it. The cells of tcu_breakpoint_stop, synthesized from the patched RTL, join the walk's taps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(PROJECT_DIR)/flow/eco_graft.tcl
source $::env(PROJECT_DIR)/flow/eco1_nets.tcl

# The reserve, the breakpoint flags' margin and the taps' bound of the base are spent here: the
# revision is timed on sign-off's terms.
source $::env(PROJECT_DIR)/constraints/tcu_reserve.tcl
unset_clock_uncertainty -setup [eco1_clock_pins]
unset_clock_uncertainty -setup [eco1_flag_clock_pins]
unset_path_exceptions -setup -to [eco1_tap_pins]
unset_path_exceptions -setup -to [eco2_tap_pins]
eco_run [eco1_registers] replaced_net
