# ECO 1 reserve on a routed layout: setup slack at the slow corner at every register that ECO 1 changes,
# against the reserve of constraints/tcu_reserve.tcl, under the functional mode's own constraints.
# Run by OpenSTA (sta) from the project's root; LIBS, NETLIST, SPEF and OUT come from the environment,
# and ECO1_RESERVE_PS may replace the reserve (the self-test asks for more than the layout keeps).
# The sign-off command judges the whole design's slack but not these registers apart: this stands in.

source scripts/sta_routed.tcl

source constraints/tcu_reserve.tcl
# A self-test asks for more than the layout keeps.
if {[info exists ::env(ECO1_RESERVE_PS)]} {
    set eco1_reserve_ps $::env(ECO1_RESERVE_PS)
}
set pins [get_pins -of_objects [eco1_registers] -filter "lib_pin_name == D"]
if {[llength $pins] == 0} {
    puts "eco1-reserve: FAIL, no register that ECO 1 changes was found"
    exit 1
}

set report [open $::env(OUT) w]
set short 0
set worst ""
set rows {}
foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
        puts "eco1-reserve: FAIL, [get_full_name $pin] has no setup check"
        exit 1
    }
    lappend rows [list $slack [get_full_name $pin]]
}
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack name
    puts $report [format "%9.1f %s" $slack $name]
    if {$slack < $eco1_reserve_ps} {
        incr short
    }
}
close $report
set worst [lindex [lsort -real -index 0 $rows] 0]
puts [format "eco1-reserve: %d registers, worst %.1f ps at %s, %d under %d ps" \
    [llength $rows] [lindex $worst 0] [lindex $worst 1] $short $eco1_reserve_ps]
if {$short > 0} {
    puts "eco1-reserve: FAIL"
    exit 1
}
puts "eco1-reserve: PASS"
exit 0
