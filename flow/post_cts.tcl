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

# Retirement inputs
# Each ret_* path needs about 50 ps of hold delay at FF: the port counts from the early arrival at
# the register nearest the mean, and the ingress register captures at its late arrival. The buffer
# that the flow put on each port becomes the largest delay cell, so hold repair adds fewer cells.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set port_delay_cells 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match ret_* [$bterm getName]]} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
        $buffer swapMaster $delay_master
        incr port_delay_cells
    }
}
puts "Retirement inputs: $port_delay_cells port buffers made HB4xp67"

repair_timing_helper -setup

# Delay cells for hold
# The platform keeps every xp67 cell out of use, its delay cells too, which left hold repair here
# with BUFx2 and BUFx4 alone. HB4xp67 gives about two and a half times the delay of a BUFx2 at FF.
# They serve hold repair only: allowed in setup repair too, they became 1,095 of its buffers, one of
# them 97 ps on a walk path that then missed setup by 32 ps.
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement

# Insertion delay and skew
estimate_parasitics -placement
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock_tree.rpt
source [file join [file dirname [info script]] clock_report.tcl]
