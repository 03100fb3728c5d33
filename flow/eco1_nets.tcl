# The stop module's outputs take over the walk's last state, capture and count flags; its inputs read
# the same taps, which keep their drivers.
proc replaced_net {instance bit} {
    set port $bit
    regexp {^(\w+)\[(\d+)\]$} $bit -> port index
    switch -regexp -matchvar slot $port {
        {^stopped_state$} { return "u_sequencer/state_after\[5\]\[$index\]" }
        {^stopped_capture$} { return "u_sequencer/capture_next\[$index\]" }
        {^stopped_capture_on$} { return "u_sequencer/capture_on_next" }
        {^stopped_slot([1-5])$} { return "u_sequencer/count_slot[lindex $slot 1]\[$index\]" }
    }
    error "eco1: no net for $instance $bit"
}
