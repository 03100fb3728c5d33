# gatesyn script for the tcu level at the ASAP7 slow corner
# Arguments: netlist, report folder, then the RTL files in order.

set netlist [lindex $argv 0]
set report_dir [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count 8

# Libraries
# The first library sets the time unit (ps), so the SRAM's view (ns) is read last.
source tools/synth_libraries.tcl
read_liberty $::env(SRAM_LIB)

# Cells kept out of the netlist
# DFFHQx4 and the asynchronous-reset flop have no scan twin, and scan flops enter only by the
# scan scripts.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Register policy
# Registers keep their names and polarity, so equivalence and the scan scripts find every
# RTL register; constant and equal ones stay as well.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# An ECO revision keeps its changed logic in modules of their own, so that the ECO script grafts
# exactly those cells onto the routed database of the revision before.
if {[info exists ::env(KEEP_MODULES)] && $::env(KEEP_MODULES) ne ""} {
    set_keep_hierarchy -ports {*}$::env(KEEP_MODULES)
}

# The derivative selects its trace macro by a define.
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top tcu {*}$defines {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/tcu_func.sdc

# ECO 1 reserve: the registers that ECO 1 changes are built for 95 ps of slack beyond the clock's
# (constraints/tcu_reserve.tcl says why).
source constraints/tcu_reserve.tcl
set_path_margin -setup $eco1_aim_ps -to [eco1_registers] -comment "ECO 1 reserve"
set_path_margin -setup $eco1_flag_margin_ps -to [eco1_flag_registers] -comment "ECO 1 breakpoint flags"

# An ECO revision's synthesis builds its changed logic for the routed base, whose taps come later
# than this netlist's estimate has them: the registers behind it get this much more margin.
if {[info exists ::env(ECO_SYNTH_MARGIN)] && $::env(ECO_SYNTH_MARGIN) ne ""} {
    set_path_margin -setup [expr {$eco1_aim_ps + $::env(ECO_SYNTH_MARGIN)}] -to [eco1_registers] \
        -comment "ECO changed logic"
}

# Stages of the build guide the equivalence check.
synthesize -stages $report_dir/stages

file mkdir $report_dir
report_results > $report_dir/results.rpt
report_cell_usage > $report_dir/cells.rpt
report_checks -path_count 20 > $report_dir/paths.rpt
report_estimate > $report_dir/estimate.rpt
write_netlist $netlist
