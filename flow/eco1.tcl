# ECO 1 on the routed database of the base revision: the first breakpoint of a group stops the slots
# after it. The cells of tcu_breakpoint_stop, synthesized from the patched RTL, join the walk's taps.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/eco_graft.tcl
load_design eco_start.odb [eco_start_constraints eco_start.sdc]
source $::env(PROJECT_DIR)/flow/eco1_nets.tcl

# The reserve, the breakpoint flags' margin, the taps' bound and their loads of the base are spent
# here: the revision is timed on sign-off's terms.
source $::env(PROJECT_DIR)/constraints/tcu_reserve.tcl
eco1_signoff_terms
# The breakpoint and open flags that the walk reads on its way hand the new gates to buffers of their
# own.
set split [concat [get_nets {u_sequencer/slot_breakpoint*}] [eco1_open_nets]]
eco_run [eco1_registers] replaced_net [lmap net $split {get_full_name $net}]
