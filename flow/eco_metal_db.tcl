# The database of a metal-only revision from its spliced DEF, as the fill step's result, from which the
# flow's final report and GDS steps go on

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
