# Last step of an ECO round: on the final report's parasitics, cells on the ECO's paths under the
# setup margin swap to the fastest threshold of their footprint, with no change to any wire. The
# ECO's own cells come from the list that the ECO script wrote.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PROJECT_DIR)/flow/eco_graft.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
eco_vt_swap 6
write_db $::env(RESULTS_DIR)/6_1_fill.odb
