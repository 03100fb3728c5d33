# Insertion delay and skew of the clock trees of tcu at every corner

set report [open $::env(CLOCK_REPORT) w]
set corners [lmap scene [sta::scenes] {$scene name}]

# Rising clock arrival at a pin, midway between early and late, or "" if the clock misses it
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc spread {values} {
    set sum [tcl::mathop::+ {*}$values]
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Registers
puts $report "Insertion delay at register clock pins (ps, mean of early and late, derates included)"
puts $report [format "%-10s %-6s %6s %8s %8s %8s %8s" clock corner pins min mean max spread]
set register_pins {}
foreach clock {core_clk dbg_clk} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_property $pin instance] is_macro]} {
            lappend pins $pin
        }
    }
    foreach corner $corners {
        set arrivals {}
        foreach pin $pins {
            set arrival [clock_arrival $pin $clock $corner]
            if {$arrival ne ""} {
                lappend arrivals $arrival
                dict set register_pins [get_full_name $pin] $corner $arrival
            }
        }
        lassign [spread $arrivals] least mean most
        puts $report [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $arrivals] \
            $least $mean $most [expr {$most - $least}]]
    }
}

# SRAM clock pins
# Each is held against the mean arrival at the registers whose outputs reach its inputs.
puts $report "\nSRAM clock pins against the registers that launch their inputs (ps)"
puts $report [format "%-50s %-6s %8s %8s %8s %6s" macro corner clk launch offset regs]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {![llength $macros]} {
    error "clock report: no SRAM found"
}
foreach inst $macros {
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set launching {}
    foreach pin [get_fanin -to [lsearch -all -inline -not [lmap pin $inputs {get_full_name $pin}] */clk] \
            -startpoints_only] {
        set name [get_full_name $pin]
        if {[string match */CLK $name] || [string match */QN $name] || [string match */Q $name]} {
            lappend launching [regsub {/[A-Z]+$} $name /CLK]
        }
    }
    set launching [lsort -unique $launching]
    foreach corner $corners {
        set clock_pin [get_pins [get_full_name $inst]/clk]
        set arrival [clock_arrival $clock_pin core_clk $corner]
        set times {}
        foreach name $launching {
            if {[dict exists $register_pins $name $corner]} {
                lappend times [dict get $register_pins $name $corner]
            }
        }
        if {$arrival eq "" || ![llength $times]} {
            error "clock report: no arrival at [get_full_name $inst] or its launching registers at $corner"
        }
        set mean [lindex [spread $times] 1]
        puts $report [format "%-50s %-6s %8.1f %8.1f %8.1f %6d" [get_full_name $inst] $corner $arrival $mean \
            [expr {$arrival - $mean}] [llength $times]]
    }
}

# Skew between registers joined by a path, with uncertainty and CRPR
puts $report ""
foreach corner $corners {
    foreach check {setup hold} {
        with_output_to_variable text [list report_clock_skew -$check -scenes $corner]
        puts $report "[string totitle $check] skew at $corner\n$text"
    }
}

# Tree depth: cells from the clock port to each register's clock pin, buffers, inverters and clock
# gates counted alike
proc tree_walk {net depth} {
    upvar levels levels buffers buffers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                incr buffers
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    tree_walk [$output getNet] [expr {$depth + 1}]
                }
            }
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            dict incr levels $depth
        }
    }
}
puts $report "Tree depth: registers and SRAMs by the cells between them and the clock port"
foreach clock {core_clk dbg_clk} {
    set levels [dict create]
    set buffers 0
    tree_walk [[[ord::get_db_block] findBTerm $clock] getNet] 0
    set depths [lsort -integer [dict keys $levels]]
    puts $report [format "%-10s %5d buffers and inverters, %d to %d levels: %s" $clock $buffers \
        [lindex $depths 0] [lindex $depths end] [join [lmap depth $depths {format "%d:%d" $depth [dict get $levels $depth]}]]]
}
close $report
