# Routed timing of tcu on OpenRCX parasitics

# The flow's constraints time the registers that ECO 1 changes with a reserve on top of the clock's
# uncertainty; it is taken off here, so that every figure is on sign-off's terms.
source constraints/tcu_reserve.tcl
eco1_signoff_terms

# Parasitics of the final DEF as OpenRCX extracts them, for each corner
source $::env(PROJECT_DIR)/flow/rcx_parasitics.tcl
read_rcx_parasitics $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final_rcx.spef $::env(LOG_DIR)/6_rcx.log

# Worst and total negative slack, and the endpoints that fail, of one check at one corner
proc check_summary {delay corner} {
    with_output_to_variable groups [list report_checks -path_delay $delay -scenes $corner -format slack_only]
    set worst ""
    foreach {-> slack} [regexp -all -inline -line {^\S.*\s(-?[0-9.]+)$} $groups] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    with_output_to_variable ends [list report_checks -path_delay $delay -scenes $corner -format end -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    set count 0
    foreach {-> slack} [regexp -all -inline -line {\s(-[0-9.]+) \(VIOLATED\)$} $ends] {
        set total [expr {$total + $slack}]
        incr count
    }
    if {$worst eq ""} {
        error "final report: no $delay slack at $corner"
    }
    return [format "%8.1f %10.1f %8d" $worst $total $count]
}

set report [open $::env(REPORTS_DIR)/6_timing.rpt w]
puts $report "Routed timing (ps) on OpenRCX parasitics"
puts $report [format "%-6s %-6s %8s %10s %8s" corner check worst total failing]
foreach corner {slow fast} {
    puts $report [format "%-6s %-6s %s" $corner setup [check_summary max $corner]]
    puts $report [format "%-6s %-6s %s" $corner hold [check_summary min $corner]]
}

# Hold at the SRAM pins
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
    -filter "direction == input"]
with_output_to_variable ends [list report_checks -path_delay min -scenes fast -to $sram_inputs -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set slacks [lmap {-> slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $ends] {set slack}]
if {![llength $slacks]} {
    error "final report: no hold check at the SRAM pins"
}
set narrow [llength [lmap slack $slacks {if {$slack >= 10} continue; set slack}]]
puts $report [format "\nHold at the SRAM input pins at fast: %d checks, worst %.1f ps, %d under 10 ps" \
    [llength $slacks] [tcl::mathfunc::min {*}$slacks] $narrow]

# Setup at the endpoints that ECO 1 touches: state, capture flags, event terms, counts, distances and events
set eco_pins [get_pins -of_objects [eco1_registers] -filter "lib_pin_name == D"]
with_output_to_variable ends [list report_checks -path_delay max -scenes slow -to $eco_pins -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set slacks [lmap {-> slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $ends] {set slack}]
if {![llength $slacks]} {
    error "final report: no setup check at the ECO 1 endpoints"
}
set short [llength [lmap slack $slacks {if {$slack >= $eco1_reserve_ps} continue; set slack}]]
puts $report [format "Setup at the ECO 1 endpoints at slow: %d checks, worst %.1f ps, %d under %d ps" \
    [llength $slacks] [tcl::mathfunc::min {*}$slacks] $short $eco1_reserve_ps]

# Cells
set block [ord::get_db_block]
set hold_buffers 0
set cells 0
set area 0.0
set spares 0
set spare_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + $cell_area}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts $report [format "Logic cells %d (%.1f um2), of them %d hold buffers" $cells $area $hold_buffers]
puts $report [format "Spare cells %d with their ties (%.1f um2), not counted above" $spares $spare_area]
close $report

# Clock trees
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/6_clock_tree.rpt
source [file join [file dirname [info script]] clock_report.tcl]
