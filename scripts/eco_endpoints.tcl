# Worst paths to the registers that an ECO changes, on a routed netlist with the parasitics that the
# sign-off command extracted from it, under the functional mode's constraints: setup with the slow
# corner's libraries (CHECK max) or hold with the fast corner's (CHECK min). Run by OpenSTA from the
# project's root; LIBS, NETLIST, SPEF, CHECK, REVISION (eco1, eco2, wide_eco1 or wide_eco2) and OUT come from the environment.

source scripts/sta_routed.tcl

# ECO 1 changes the reserve's registers, ECO 2 the counters' and the read data's, its own flops included
source constraints/tcu_reserve.tcl
switch $::env(REVISION) {
    eco1 - wide_eco1 { set registers [eco1_registers] }
    eco2 - wide_eco2 { set registers [get_cells -quiet {g_counter*u_counter/* g_counter*u_count_hold/* u_config/return_data*}] }
    default { puts "eco-endpoints: FAIL, no revision $::env(REVISION)"; exit 1 }
}
set pins [get_pins -quiet -of_objects $registers -filter "lib_pin_name == D"]
if {[llength $pins] == 0} {
    puts "eco-endpoints: FAIL, no register of $::env(REVISION) was found"
    exit 1
}

set check $::env(CHECK)
set worst ""
foreach pin $pins {
    set slack [get_property $pin slack_$check]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
        puts "eco-endpoints: FAIL, [get_full_name $pin] has no $check check"
        exit 1
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
    }
}
report_checks -path_delay $check -to $pins -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(OUT)
puts [format "eco-endpoints: %s %s, %d registers, worst %.1f ps at %s" $::env(REVISION) \
    [expr {$check eq "max" ? "setup" : "hold"}] [llength $pins] [lindex $worst 0] [lindex $worst 1]]
exit 0
