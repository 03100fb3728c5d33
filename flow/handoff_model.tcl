# Timing view of the routed tcu at one corner in one mode, on the parasitics that sign-off extracted

foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)

# Port budgets count from the mean clock arrival at the registers, which needs the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Constraints as read, for integration
if {[info exists ::env(WRITTEN_SDC)]} {
    write_sdc $::env(WRITTEN_SDC)
}

# Timing model and the ports that this mode times, for the check of the model
if {[info exists ::env(MODEL)]} {
    write_timing_model -library_name $::env(LIBRARY) -cell_name tcu $::env(MODEL)

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set rows {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set timed {}
        if {$name in $clock_ports} {
            lappend timed clock
        }
        foreach check {max min} {
            if {[get_property $port slack_$check] ne "INF"} {
                lappend timed $check
            }
        }
        lappend rows "$name [get_property $port direction] [expr {[llength $timed] ? [join $timed ,] : "none"}]"
    }
    set ports [open $::env(PORTS) w]
    puts $ports [join [lsort -dictionary $rows] \n]
    close $ports
}
