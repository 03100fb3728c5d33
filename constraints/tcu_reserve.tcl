# ECO 1 reserve: the registers whose next value ECO 1 changes, and the setup slack that they keep
#
# ECO 1 (a breakpoint stops the later slots of its group from moving the state, counting and being
# captured) is a select at the end of the walk and a prefix mask on the count and capture flags.
# Every register that it reaches keeps 95 ps of setup slack at sign-off (specification, Late changes):
# the walk's state and state number, the capture flags, the event terms of the arcs, and each
# counter's count, distance, wrap and event registers. Synthesis and layout aim at that slack here;
# sign-off times these registers like all others.

set eco1_reserve_ps 95

# Register cells by name, in the RTL and in every netlist, since the registers keep their names.
proc eco1_registers {} {
    set cells {}
    foreach pattern {u_sequencer/state* u_sequencer/seq_state* u_sequencer/capture* u_sequencer/arc_condition*
                     g_counter*u_counter/count_* g_counter*u_counter/distance_* g_counter*u_counter/wrap_*
                     g_counter*u_counter/counter_event*} {
        set found [get_cells -quiet $pattern]
        if {[llength $found] == 0} {
            error "ECO 1 reserve: no register matches $pattern"
        }
        lappend cells {*}$found
    }
    return $cells
}

# Their clock pins, where the flow's constraints add the reserve to the setup uncertainty
proc eco1_clock_pins {} {
    return [get_pins -of_objects [eco1_registers] -filter "lib_pin_name == CLK"]
}
