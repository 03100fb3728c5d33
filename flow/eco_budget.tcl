# Timing budget of a metal-only ECO's changed module, read off the database that the ECO starts from:
# each input port arrives when its tap does, and each output is needed when the net that it takes
# over is. Synthesis maps the module alone onto the spare kinds against these times.

proc eco_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins -of_objects [get_nets [string map {\\ {}} [$net getName]]] -filter "direction == output"]
        }
    }
    error "eco budget: [$net getName] has no driver"
}

proc eco_budget {cells ports replaced_net period file} {
    set inverter_input [dict create]
    foreach cell $cells {
        lassign $cell name master pins
        if {[string match {*_inverse_*} $name]} {
            dict set inverter_input [dict get $pins Y] [dict get $pins A]
        }
    }
    set channel [open $file w]
    puts $channel "create_clock -name core_clk -period $period"
    foreach port $ports {
        lassign $port instance bit direction net_name
        if {$direction eq "grafted"} continue
        if {$direction eq "input"} {
            set extra 0
            if {[dict exists $inverter_input $net_name]} {
                set net_name [dict get $inverter_input $net_name]
                set extra 20
            }
            set net [eco_find_net $net_name]
            if {$net eq "NULL"} {
                error "eco budget: no net $net_name for $instance $bit"
            }
            set arrival [expr {[get_property [eco_driver_pin $net] arrival_max] + $extra}]
            puts $channel [format "set_input_delay -clock core_clk %.1f \[get_ports {%s}\]" $arrival $bit]
        } else {
            set old [eco_find_net [$replaced_net $instance $bit]]
            set required [get_property [eco_driver_pin $old] required_max]
            puts $channel [format "set_output_delay -clock core_clk %.1f \[get_ports {%s}\]" \
                [expr {$period - $required}] $bit]
        }
    }
    close $channel
}
