# Scan chains of tcu stitched again with the clock tree built, by leaf and place

set block [ord::get_db_block]

set chain_ports {}
for {set chain 0} {$chain < 22} {incr chain} {
    dict lappend chain_ports core_clk $chain
}
dict lappend chain_ports dbg_clk 22 23
set max_length 800
set first_stage_pattern {*/stage_0*}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc repeater_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [list $input $output]
}

# Clock port behind a clock pin, through clock gates, buffers and inverters of the tree
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        set driver [driver_of $net]
        if {$driver ne ""} {
            foreach input {CLK A} {
                set pin [[$driver getInst] findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    set port [clock_port [$pin getNet]]
                    break
                }
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain ends
# The head of a chain is the net that feeds its first SI, behind the scan_in port's buffers. The
# tail is the pin nearest the last flop on the way to scan_out through cells that serve scan_out
# alone, the port buffer in the first place.
set heads {}
set tails {}
dict for {port chains} $chain_ports {
    foreach chain $chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        while 1 {
            set loads [loads_of $net]
            if {[llength $loads] != 1} {
                error "scan restitch: scan_in\[$chain\] reaches [llength $loads] pins on [$net getName]"
            }
            set load [lindex $loads 0]
            if {[[$load getMTerm] getName] eq "SI"} break
            if {![is_repeater [$load getInst]]} {
                error "scan restitch: scan_in\[$chain\] reaches [[$load getInst] getName]"
            }
            set net [[lindex [repeater_pins [$load getInst]] 1] getNet]
        }
        dict set heads $chain $net

        set sink [$block findBTerm "scan_out\[$chain\]"]
        set net [$sink getNet]
        while 1 {
            set driver [driver_of $net]
            if {$driver eq "" || ![is_repeater [$driver getInst]]} break
            if {[llength [loads_of $net]] + [llength [$net getBTerms]] != 1} break
            set sink [lindex [repeater_pins [$driver getInst]] 0]
            set net [$sink getNet]
        }
        dict set tails $chain $sink
    }
}

# Scan flops by leaf
# A leaf is the clock net at the flop's CLK pin. Its insertion delay is the mean early arrival at
# its flops, which is the fast corner's, where hold is closest.
set leaves {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set port [clock_port $leaf]
    if {![dict exists $chain_ports $port]} {
        error "scan restitch: [$inst getName] is clocked from '$port', which has no chains"
    }
    dict lappend leaves $leaf $inst
    set port_of_leaf($leaf) $port
    set arrival_of([$inst getName]) [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    incr flop_count
}
set leaf_delay {}
dict for {leaf insts} $leaves {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + $arrival_of([$inst getName])}]
    }
    dict set leaf_delay $leaf [expr {$sum / [llength $insts]}]
}

# Synchronizer pairs
# A second stage follows its first stage, in the first stage's leaf.
set second_of {}
dict for {leaf insts} $leaves {
    foreach inst $insts {
        if {[string match $first_stage_pattern [$inst getName]]} {
            set second_name [string map {stage_0 stage_1} [$inst getName]]
            set second [$block findInst $second_name]
            if {$second eq "NULL"} {
                error "scan restitch: no second stage $second_name"
            }
            dict set second_of $inst $second
        }
    }
}
dict for {first second} $second_of {
    set leaf [[$second findITerm CLK] getNet]
    set insts [dict get $leaves $leaf]
    dict set leaves $leaf [lsearch -all -inline -exact -not $insts $second]
}

# Leaves to chains
# Each domain's leaves are taken west to east by their mean place, and a leaf goes to the chain
# whose share of the domain's flops holds the middle of the leaf. A leaf at the border of two
# neighbouring chains then moves over where that brings their lengths closer.
set chain_leaves {}
set leaf_size {}
dict for {port chains} $chain_ports {
    set keyed {}
    set total 0
    dict for {leaf insts} $leaves {
        if {$port_of_leaf($leaf) ne $port || ![llength $insts]} continue
        set size [llength $insts]
        set x 0.0
        foreach inst $insts {
            if {[dict exists $second_of $inst]} {
                incr size
            }
            set x [expr {$x + [lindex [centre $inst] 0]}]
        }
        lappend keyed [list [expr {$x / [llength $insts]}] $leaf]
        dict set leaf_size $leaf $size
        incr total $size
    }
    set count [llength $chains]
    set taken 0
    foreach chain $chains {
        dict set chain_leaves $chain {}
        set length($chain) 0
    }
    foreach entry [lsort -real -index 0 $keyed] {
        set leaf [lindex $entry 1]
        set size [dict get $leaf_size $leaf]
        set chain [lindex $chains [expr {min($count - 1, int(($taken + $size / 2.0) * $count / $total))}]]
        dict lappend chain_leaves $chain $leaf
        incr length($chain) $size
        incr taken $size
    }

    set moved 1
    while {$moved} {
        set moved 0
        foreach west [lrange $chains 0 end-1] east [lrange $chains 1 end] {
            set west_leaves [dict get $chain_leaves $west]
            set east_leaves [dict get $chain_leaves $east]
            if {$length($west) > $length($east)} {
                set size [dict get $leaf_size [lindex $west_leaves end]]
                if {$size < $length($west) - $length($east)} {
                    dict set chain_leaves $east [linsert $east_leaves 0 [lindex $west_leaves end]]
                    dict set chain_leaves $west [lrange $west_leaves 0 end-1]
                    incr length($west) -$size
                    incr length($east) $size
                    set moved 1
                }
            } elseif {$length($east) > $length($west)} {
                set size [dict get $leaf_size [lindex $east_leaves 0]]
                if {$size < $length($east) - $length($west)} {
                    dict set chain_leaves $west [linsert $west_leaves end [lindex $east_leaves 0]]
                    dict set chain_leaves $east [lrange $east_leaves 1 end]
                    incr length($east) -$size
                    incr length($west) $size
                    set moved 1
                }
            }
        }
    }
}

# Chain order
# Leaves go latest first, so that the clock reaches each flop no later than the one before it and
# the links between leaves take no hold delay for skew. Within a leaf the flops follow the nearest
# neighbour from where the chain stands.
set orders {}
dict for {chain chain_leaf_list} $chain_leaves {
    set by_delay [lsort -real -decreasing -index 1 [lmap leaf $chain_leaf_list {list $leaf [dict get $leaf_delay $leaf]}]]
    set head_load [lindex [loads_of [dict get $heads $chain]] 0]
    set here [centre [$head_load getInst]]
    set order {}
    foreach entry $by_delay {
        set rest [dict get $leaves [lindex $entry 0]]
        while {[llength $rest]} {
            set best 0
            set best_distance inf
            set index 0
            foreach inst $rest {
                set gap [distance $here [centre $inst]]
                if {$gap < $best_distance} {
                    set best $index
                    set best_distance $gap
                }
                incr index
            }
            set inst [lindex $rest $best]
            set rest [lreplace $rest $best $best]
            lappend order $inst
            if {[dict exists $second_of $inst]} {
                set inst [dict get $second_of $inst]
                lappend order $inst
            }
            set here [centre $inst]
        }
    }
    dict set orders $chain $order
}

set placed 0
dict for {chain order} $orders {
    incr placed [llength $order]
    if {[llength $order] > $max_length} {
        error "scan restitch: chain $chain holds [llength $order] flops, over $max_length"
    }
    if {[string match $first_stage_pattern [[lindex $order end] getName]]} {
        error "scan restitch: chain $chain ends on a synchronizer's first stage"
    }
}
if {$placed != $flop_count || [dict size $orders] != 24} {
    error "scan restitch: $placed of $flop_count flops in [dict size $orders] chains"
}

# Old links
# Every SI and every tail comes off its net. Cells left driving nothing served the old links alone
# and go, with their nets, back to the last net that still has a load; the heads stay.
set head_nets [dict values $heads]
proc prune {net head_nets} {
    while {$net ne "NULL" && [lsearch -exact $head_nets $net] < 0} {
        if {[llength [loads_of $net]] || [llength [$net getBTerms]]} return
        set driver [driver_of $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        if {![is_repeater [$driver getInst]]} return
        set input [[lindex [repeater_pins [$driver getInst]] 0] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        set net $input
    }
}

set removed_before [llength [$block getInsts]]
dict for {chain order} $orders {
    foreach inst $order {
        set si [$inst findITerm SI]
        set net [$si getNet]
        $si disconnect
        prune $net $head_nets
    }
}
dict for {chain sink} $tails {
    set net [$sink getNet]
    $sink disconnect
    prune $net $head_nets
}
set removed [expr {$removed_before - [llength [$block getInsts]]}]

# New links
# Each SI joins the net at the QN pin of the flop before it.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set cross_leaf 0
dict for {chain order} $orders {
    set net [dict get $heads $chain]
    set leaf ""
    set leaf_count 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]/QN"]
            [$inst findITerm QN] connect $net
        }
        set inst_leaf [[$inst findITerm CLK] getNet]
        if {$inst_leaf ne $leaf} {
            if {$leaf ne ""} {
                incr cross_leaf
            }
            incr leaf_count
            set leaf $inst_leaf
        }
    }
    [dict get $tails $chain] connect $net

    set port $port_of_leaf([[[lindex $order 0] findITerm CLK] getNet])
    puts $report [format "chain %2d  %-8s %4d flops  %s ... %s" $chain $port [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $order_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [join [lmap inst $order {$inst getName}]]"
    set leaves_of_chain($chain) $leaf_count
}
puts $report ""
puts $report "Stitched again after the clock tree: [dict size $leaves] leaves, $cross_leaf links between leaves,\
$removed cells of the old links removed"
foreach chain [lsort -integer [dict keys $orders]] {
    puts $report [format "chain %2d  %3d leaf runs" $chain $leaves_of_chain($chain)]
}
close $report
close $order_file
puts "Scan restitch: $flop_count flops, [dict size $leaves] leaves, $cross_leaf links between leaves,\
$removed cells of the old links removed"
