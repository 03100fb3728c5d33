# ECO 1 reserve: the registers whose next value ECO 1 changes, and the setup slack that they keep
#
# ECO 1 (a breakpoint stops the later slots of its group from moving the state, counting and being
# captured) is a select at the end of the walk and a prefix mask on the count and capture flags.
# Every register that it reaches keeps 95 ps of setup slack at sign-off (specification, Late changes):
# the walk's state, the capture flags, the event terms of the arcs, and each
# counter's count, distance, wrap and event registers. Synthesis and layout aim at that slack here;
# sign-off times these registers like all others.

set eco1_reserve_ps 95

# The derivative keeps 140 ps (TCU_ECO1_RESERVE_PS), since on the base ECO 1 took 111 ps of these
# registers' slack even after its own repair.
if {[info exists ::env(TCU_ECO1_RESERVE_PS)] && $::env(TCU_ECO1_RESERVE_PS) ne ""} {
    set eco1_reserve_ps $::env(TCU_ECO1_RESERVE_PS)
}

# The flow and synthesis aim 30 ps beyond it, since ECO 1's stop logic reaches these registers from
# the taps through two gates and their buffers.
set eco1_aim_ps [expr {$eco1_reserve_ps + 30}]

# Register cells by name, in the RTL and in every netlist, since the registers keep their names.
proc eco1_registers {} {
    set cells {}
    foreach pattern {u_sequencer/state* u_sequencer/capture* u_sequencer/arc_condition*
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


# The stop logic of ECO 1 masks each slot's count flags with the slot's open flag (no breakpoint before
# it). In the base the breakpoint and open flags reach only bp_req and bp_slot, two gates on, while the
# count flags go on through the parts' shift, the counter's selection and the reserve, some 320 ps at
# SS. So that the flags come as early, these two registers are timed with that much less 50 ps more
# setup uncertainty in synthesis and layout; sign-off times them like all others.
set eco1_flag_margin_ps 270

proc eco1_flag_registers {} {
    set cells [get_cells -quiet {u_sequencer/bp_req* u_sequencer/bp_slot*}]
    if {[llength $cells] != 4} {
        error "ECO 1 reserve: [llength $cells] breakpoint registers, not 4"
    }
    return $cells
}

proc eco1_flag_clock_pins {} {
    return [get_pins -of_objects [eco1_flag_registers] -filter "lib_pin_name == CLK"]
}

# The states and capture after slots 1, 3 and 4 are taps that the base does not read. The stop logic of ECO 1 takes them to the state and capture registers through two
# gates and the reset gate, about 110 ps at SS, and those registers need their data 900 ps after the
# launching edge (the period less the uncertainty and setup). The flow builds the taps to arrive
# within 620 ps of their launching clock pin; sign-off does not read the bound. At 720 ps and 660 ps,
# on the clock-gated base of release 1.1, ECO 1's routed setup missed by 24 to 26 ps in the flow,
# since the arc registers that start the walk are clocked late behind their gate.
set eco1_tap_ps 620

proc eco1_tap_nets {} {
    set nets [get_nets {u_sequencer/state_after[1]* u_sequencer/state_after[3]* u_sequencer/state_after[4]*
                        u_sequencer/capture_after[1] u_sequencer/capture_after[3] u_sequencer/capture_after[4]}]
    if {[llength $nets] != 27} {
        error "ECO 1 taps: [llength $nets] nets, not 27"
    }
    return $nets
}

proc eco1_tap_pins {} {
    return [get_pins -of_objects [eco1_tap_nets] -filter "direction == output"]
}

# With no load in the base, the taps' drivers would come out at the smallest size. They are built for
# the load that ECO 1 puts on them, two gate inputs and their wire (fF). The open flags, which ECO 1
# takes to every counter's count flags of their slot, are built for eight gate inputs and theirs.
set eco1_tap_load_ff 6
set eco1_open_load_ff 12

# The open flags of slots 3 and 5 feed nothing in the base, and the others only the breakpoint
# registers, so the flags came out slow, the flag of slot 5 in RVT. ECO 1 masks each counter's count
# flags with them, and on the base with spares it missed setup by 25 ps from the open flag of slot 5.
# The flow bounds them as it bounds the taps; sign-off does not read the bound. At 620 ps ECO 1 still
# missed by 12 ps there, and a bound of 540 ps was missed by 114 ps after routing.
set eco1_open_ps 590

proc eco1_open_pins {} {
    return [get_pins -of_objects [eco1_open_nets] -filter "direction == output"]
}

proc eco1_open_nets {} {
    set nets [get_nets {u_sequencer/slot_open*}]
    if {[llength $nets] != 5} {
        error "ECO 1 taps: [llength $nets] open flags, not 5"
    }
    return $nets
}

# Each counter's wrap of the update is a tap that ECO 2 sets its held flag from, through two gates,
# about 75 ps at SS. The tap lies on the walk's path into the counter's wrap register, which keeps the
# ECO 1 aim, so it comes well before the held flag needs it. The flow gives it no bound of its
# own: a set_max_delay to the tap cut that path there, and the flow never timed it whole.
proc eco2_tap_nets {} {
    set nets [get_nets {g_counter*u_counter/update_wrap}]
    if {[llength $nets] != 8} {
        error "ECO 2 taps: [llength $nets] nets, not 8"
    }
    return $nets
}

proc eco2_tap_pins {} {
    return [get_pins -of_objects [eco2_tap_nets] -filter "direction == output"]
}

# Sign-off's terms, for the flow's reports and the ECO scripts: the reserve, the flag margin and the
# bounds on the taps come off again.
proc eco1_signoff_terms {} {
    unset_clock_uncertainty -setup [eco1_clock_pins]
    unset_clock_uncertainty -setup [eco1_flag_clock_pins]
    unset_path_exceptions -setup -to [eco1_tap_pins]
    unset_path_exceptions -setup -to [eco1_open_pins]
    unset_path_exceptions -setup -to [eco2_tap_pins]
}
