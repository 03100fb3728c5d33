# Each counter's hold logic takes over the event need and the written event that the counter
# leaves; its read flags are new nets into the read data, which takes over the units' read data.
proc replaced_net {instance bit} {
    set port $bit
    regexp {^(\w+)\[(\d+)\]$} $bit -> port index
    regexp {^(.*)/u_count_hold$} $instance -> counter
    switch -glob $instance/$port {
        */u_count_hold/held_need { return "$counter/walk_need\[$index\]" }
        */u_count_hold/held_written_event { return "$counter/written_event" }
        */u_count_hold/read_held_count { return "" }
        */u_count_hold/read_hold { return "" }
        u_config/u_read_hold/held_rdata { return "u_config/unit_rdata\[$index\]" }
    }
    error "eco2: no net for $instance $bit"
}

# The registers whose next value changes: those of the counters and the read data
proc eco2_registers {} {
    return [concat [get_cells {g_counter*u_counter/*}] [get_cells {u_config/return_data*}]]
}
