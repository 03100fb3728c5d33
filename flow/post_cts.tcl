# After the clock tree: port budgets follow the mean clock arrival at the registers, so the
# constraints are read again with the tree built, and timing is repaired against them.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
