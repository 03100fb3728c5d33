# After the clock tree: port budgets follow the mean clock arrival at the registers, so the
# constraints are read again with the tree built, and timing is repaired against them.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains by leaf
# Stitched again here, where each flop's leaf and insertion delay are known, so that hold repair
# sees the new links.
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement

# Insertion delay and skew
estimate_parasitics -placement
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock_tree.rpt
source [file join [file dirname [info script]] clock_report.tcl]
