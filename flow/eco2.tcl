# ECO 2 on the routed database of revision eco1: CTR_CONTROL bit 7 (HOLD) holds a counter at the top
# instead of wrapping. The cells of tcu_count_hold in each counter and of tcu_read_hold in the
# configuration unit, synthesized from the patched RTL, join the counters' taps and the read data.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(PROJECT_DIR)/flow/eco_graft.tcl
source $::env(PROJECT_DIR)/flow/eco2_nets.tcl

# The base's bound on the counters' wrap taps is spent here.
source $::env(PROJECT_DIR)/constraints/tcu_reserve.tcl
unset_path_exceptions -setup -to [eco2_tap_pins]

eco_run [eco2_registers] replaced_net
