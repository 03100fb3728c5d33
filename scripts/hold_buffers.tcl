# Hold buffers of a routed layout by clock, kind of path and unit, from the netlist alone.
# DB names the database; OUT, if set, gets a line for each buffer.

read_db $::env(DB)
set block [ord::get_db_block]

proc fail {message} {
    puts "hold-buffers: FAIL, $message"
    exit 1
}

# Cell classes by ASAP7 master name
proc cell_class {cell} {
    set master [$cell getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        if {[string match fakeram* $name]} {
            return sram
        }
    } elseif {[$master getType] eq "CORE"} {
        switch -regexp -- $name {
            {^(BUF|HB)} { return buffer }
            {^(INV|CKINV)} { return inverter }
            {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} { return flop }
            {^ICG} { return clock_gate }
            default { return logic }
        }
    }
    fail "no class for [$cell getName] ($name)"
}

proc unit {cell} {
    if {![regexp {^[A-Za-z][A-Za-z0-9_]*} [$cell getName] unit]} {
        fail "no unit in the name of [$cell getName]"
    }
    return $unit
}

proc terminals {cell direction} {
    set found {}
    foreach terminal [$cell getITerms] {
        set pin [$terminal getMTerm]
        if {[$pin getIoType] eq $direction && [$pin getSigType] in {SIGNAL CLOCK}} {
            lappend found $terminal
        }
    }
    return $found
}

proc driver {net} {
    foreach terminal [$net getITerms] {
        if {[[$terminal getMTerm] getIoType] eq "OUTPUT"} {
            return $terminal
        }
    }
    return ""
}

# Clock port behind a clock pin, through the tree's buffers, inverters and clock gates
proc clock_of {cell pin} {
    set net [[$cell findITerm $pin] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set terminal [driver $net]
        if {$terminal eq ""} break
        set source [$terminal getInst]
        switch [cell_class $source] {
            buffer - inverter { set net [[lindex [terminals $source INPUT] 0] getNet] }
            clock_gate { set net [[$source findITerm CLK] getNet] }
            default { fail "the clock of [$cell getName] comes from [$source getName]" }
        }
    }
    fail "the clock pin $pin of [$cell getName] is not driven from a port"
}

# Capture pins in the fan-out cone of a gate: {clock unit class}
proc cone {gate} {
    set captures {}
    set visited [dict create [$gate getName] 1]
    set pending [list $gate]
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        foreach output [terminals $cell OUTPUT] {
            set net [$output getNet]
            if {$net eq "NULL"} continue
            foreach port [$net getBTerms] {
                fail "the cone of [$gate getName] reaches port [$port getName]"
            }
            foreach terminal [$net getITerms] {
                set pin [$terminal getMTerm]
                if {[$pin getIoType] ne "INPUT"} continue
                set sink [$terminal getInst]
                set class [cell_class $sink]
                if {[$pin getSigType] eq "CLOCK"} {
                    fail "the cone of [$gate getName] reaches the clock pin of [$sink getName]"
                }
                switch $class {
                    buffer - inverter - logic {
                        if {![dict exists $visited [$sink getName]]} {
                            dict set visited [$sink getName] 1
                            lappend pending $sink
                        }
                    }
                    flop - clock_gate { lappend captures [list [clock_of $sink CLK] [unit $sink] $class] }
                    sram {
                        if {[$pin getName] eq "clk"} {
                            fail "the cone of [$gate getName] reaches the clock pin of [$sink getName]"
                        }
                        lappend captures [list [clock_of $sink clk] [unit $sink] sram]
                    }
                }
            }
        }
    }
    if {![llength $captures]} {
        fail "the cone of [$gate getName] reaches no register"
    }
    return [lsort -unique $captures]
}

# Ends of a hold path behind a net, through buffers and inverters: {kind clock unit pin target}
proc ends_of {net} {
    set ends {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] ne "OUTPUT"} continue
        if {![string match scan_out* [$port getName]]} {
            fail "a hold path ends at port [$port getName]"
        }
        lappend ends [list scan_out "" "" [$port getName] port]
    }
    foreach terminal [$net getITerms] {
        set pin [$terminal getMTerm]
        if {[$pin getIoType] ne "INPUT"} continue
        set sink [$terminal getInst]
        set where "[$sink getName]/[$pin getName]"
        if {[$pin getSigType] eq "CLOCK"} {
            fail "a hold path ends at clock pin $where"
        }
        switch [cell_class $sink] {
            buffer - inverter {
                lappend ends {*}[ends_of [[lindex [terminals $sink OUTPUT] 0] getNet]]
            }
            flop {
                if {[$pin getName] ni {D SI}} {
                    fail "a hold path ends at $where"
                }
                lappend ends [list [$pin getName] [clock_of $sink CLK] [unit $sink] $where flop]
            }
            sram {
                if {[$pin getName] eq "clk"} {
                    fail "a hold path ends at clock pin $where"
                }
                lappend ends [list sram [clock_of $sink clk] [unit $sink] $where sram]
            }
            clock_gate {
                if {[$pin getName] ni {ENA SE}} {
                    fail "a hold path ends at $where"
                }
                lappend ends [list logic [clock_of $sink CLK] [unit $sink] $where clock_gate]
            }
            logic {
                foreach capture [cone $sink] {
                    lassign $capture clock unit target
                    lappend ends [list logic $clock $unit $where $target]
                }
            }
        }
    }
    return $ends
}

# Start of a hold path: the port or cell output ahead of the buffers and inverters
proc start_of {cell} {
    set net [[lindex [terminals $cell INPUT] 0] getNet]
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [list port [$port getName] "" ""]
        }
    }
    set terminal [driver $net]
    if {$terminal eq ""} {
        fail "the input of [$cell getName] is not driven"
    }
    set source [$terminal getInst]
    set class [cell_class $source]
    if {$class in {buffer inverter}} {
        return [start_of $source]
    }
    if {$class eq "flop"} {
        return [list flop [$source getName] [clock_of $source CLK] [unit $source]]
    }
    return [list $class [$source getName] "" ""]
}

# Scan flops by unit
set flops [dict create]
foreach cell [$block getInsts] {
    if {[string match SDF* [[$cell getMaster] getName]]} {
        dict incr flops [unit $cell]
    }
}

# Classify each hold buffer
set out ""
if {[info exists ::env(OUT)]} {
    set out [open $::env(OUT) w]
}
set buffers 0
set counts [dict create]
set starts [dict create]
set linked_pins [dict create]
set link_buffers [dict create]
set sram_direct 0
set sram_through_logic 0
foreach cell [$block getInsts] {
    if {![string match hold* [$cell getName]]} continue
    if {[cell_class $cell] ne "buffer"} {
        fail "[$cell getName] is not a buffer ([[$cell getMaster] getName])"
    }
    incr buffers
    lassign [start_of $cell] start_class start_name start_clock start_unit
    set ends [lsort -unique [ends_of [[lindex [terminals $cell OUTPUT] 0] getNet]]]
    if {![llength $ends]} {
        fail "[$cell getName] drives nothing"
    }

    # A scan output is timed from the flop that launches it.
    set ends [lmap end $ends {
        if {[lindex $end 0] eq "scan_out"} {
            if {$start_clock eq ""} {
                fail "[$cell getName] reaches [lindex $end 3] from $start_class $start_name"
            }
            lset end 1 $start_clock
            lset end 2 $start_unit
        }
        set end
    }]

    set end_kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
    set targets [lsort -unique [lmap end $ends {lindex $end 4}]]
    set scan_ends [llength [lsearch -all -inline -regexp $end_kinds {^(SI|scan_out)$}]]
    if {$scan_ends == [llength $end_kinds]} {
        if {$start_class eq "port" && [string match scan_in* $start_name]} {
            set kind "scan in"
        } elseif {$start_class eq "flop" && $end_kinds eq "scan_out"} {
            set kind "scan out"
        } elseif {$start_class eq "flop"} {
            set kind "chain link"
        } else {
            fail "[$cell getName] reaches a scan pin from $start_class $start_name"
        }
    } elseif {$scan_ends > 0} {
        set kind "scan and functional"
    } elseif {"sram" in $end_kinds} {
        set kind "SRAM pin"
    } elseif {"D" in $end_kinds} {
        set kind "D pin"
    } else {
        set kind "gate input"
    }

    set clock [join [lsort -unique [lmap end $ends {lindex $end 1}]] +]
    set unit [join [lsort -unique [lmap end $ends {lindex $end 2}]] +]
    dict incr counts [list $clock $kind $unit]
    dict incr starts [list $kind $start_class]
    if {$kind eq "chain link"} {
        dict incr link_buffers $unit
        foreach end $ends {
            dict set linked_pins [lindex $end 3] [lindex $end 2]
        }
    }

    if {"sram" in $end_kinds} {
        incr sram_direct
    } elseif {"sram" in $targets} {
        incr sram_through_logic
    }
    if {$out ne ""} {
        puts $out [format "%-12s %-22s %-15s %-21s %-24s from %s %s to %s" [$cell getName] \
            [[$cell getMaster] getName] $clock $kind $unit $start_class $start_name [lindex $ends 0 3]]
    }
}
if {$out ne ""} {
    close $out
}
if {$buffers == 0} {
    fail "no hold buffer (hold*) in $::env(DB)"
}

# Summary
puts "hold-buffers: $buffers in $::env(DB)"
puts [format "%6s  %-15s %-21s %s" count clock kind unit]
foreach key [lsort [dict keys $counts]] {
    lassign $key clock kind unit
    puts [format "%6d  %-15s %-21s %s" [dict get $counts $key] $clock $kind $unit]
}
puts [format "\n%6s  %-21s %s" count kind "starts at"]
foreach key [lsort [dict keys $starts]] {
    puts [format "%6d  %-21s %s" [dict get $starts $key] {*}$key]
}
puts [format "\n%6s  %9s  %12s  %s" flops "SI pins" "chain links" unit]
foreach unit [lsort [dict keys $flops]] {
    set pins [llength [lsearch -all -exact [dict values $linked_pins] $unit]]
    set count 0
    if {[dict exists $link_buffers $unit]} {
        set count [dict get $link_buffers $unit]
    }
    puts [format "%6d  %9d  %12d  %s" [dict get $flops $unit] $pins $count $unit]
}
puts "\nhold-buffers: $sram_direct end at SRAM pins, $sram_through_logic more reach them through logic only"
exit 0
