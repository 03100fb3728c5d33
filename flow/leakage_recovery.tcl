# Leakage recovery on the routed base: cells with setup slack to spare at the slow corner move to a
# slower threshold of the same footprint, so no wire changes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Parasitics of the routed wires, read for each corner as in the final report
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_leakage.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_leakage.spef
}

# Margins (ps)
# Timed alike on the base, sign-off's extraction left no endpoint more than 20 ps under the flow's
# (SRAM write data at the ends of long channel wires) and none more than 8 ps under where the flow
# gave less than 200 ps, so every path keeps 20 ps of setup at SS under the flow's constraints. Those
# time the registers that ECO 1 changes against their aim of 125 ps, which they keep with the margin
# on top. Hold keeps the routed repair's 10 ps at FF, or what it had.
set setup_margin 20
set hold_margin 10

set db [ord::get_db]
set block [ord::get_db_block]
set slow [sta::find_scene slow]

# ECO taps
# The flow's bounds on the taps end every path at them, and hide the base's own paths through a tap
# that it reads, such as each counter's wrap on its way to the wrap register. The bounds are turned
# into a latest arrival at each tap and taken off, so that those paths are timed whole, and a swap in
# a tap's fan-in must keep every tap within its arrival.
source $::env(PROJECT_DIR)/constraints/tcu_reserve.tcl
set taps [concat [eco1_tap_pins] [eco2_tap_pins]]
set tap_arrivals {}
foreach pin $taps {
    set slack [get_property $pin slack_max]
    set arrival [get_property $pin arrival_max]
    lappend tap_arrivals $pin [expr {$arrival + max(0.0, $slack - $setup_margin)}]
}
unset_path_exceptions -setup -to $taps
set tap_fanin [dict create]
foreach cell [get_fanin -to $taps -only_cells] {
    dict set tap_fanin [[sta::sta_to_db_inst $cell] getName] 1
}

# Clock tree cells and registers keep their threshold, so that the tree's delays, slew and skew stay
# as built (a register's clock pin loads its leaf).
set clock_cells [dict create]
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}

# Endpoints under the setup margin before any swap keep their whole fan-in cone as it is, since the
# restores after the swaps would otherwise take back most of a cone for a few tenths of a ps.
set critical_cells [dict create]
set critical_ends {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $setup_margin] {
    lappend critical_ends [get_property $path endpoint]
}
if {[llength $critical_ends]} {
    foreach cell [get_fanin -to $critical_ends -only_cells] {
        dict set critical_cells [[sta::sta_to_db_inst $cell] getName] 1
    }
}

proc threshold_of {master} {
    if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base threshold]} {
        return [list $base $threshold]
    }
    return {}
}

proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isFiller]} continue
        lappend cells $inst
    }
    return $cells
}

# Leakage of a master at the slow corner (W), measured on one of its instances
set master_leakage [dict create]
proc leakage_of {inst master} {
    global master_leakage slow
    set name [$master getName]
    if {![dict exists $master_leakage $name]} {
        set before [$inst getMaster]
        $inst swapMaster $master
        dict set master_leakage $name [lindex [sta::instance_power [get_cells [$inst getName]] $slow] 2]
        $inst swapMaster $before
    }
    return [dict get $master_leakage $name]
}

# Leakage and cell count by threshold
proc leakage_by_threshold {} {
    global slow
    set sums [dict create SL 0.0 L 0.0 R 0.0 other 0.0]
    set counts [dict create SL 0 L 0 R 0 other 0]
    foreach inst [logic_cells] {
        set kind [lindex [threshold_of [$inst getMaster]] 1]
        if {$kind eq ""} {
            set kind other
        }
        dict set sums $kind [expr {[dict get $sums $kind] + [lindex [sta::instance_power [get_cells [$inst getName]] $slow] 2]}]
        dict incr counts $kind
    }
    return [list $sums $counts]
}

set reserve_pins [get_pins -of_objects [eco1_registers] -filter "lib_pin_name == D"]

proc worst_slacks {} {
    global reserve_pins
    set reserve [tcl::mathfunc::min {*}[lmap pin $reserve_pins {get_property $pin slack_max}]]
    return [list [worst_slack -max -scene slow] [worst_slack -min -scene fast] $reserve]
}

# Pins whose slack a swap can change: the cell's own, and the drivers of its inputs, whose load changes
proc touched_pins {cell} {
    set own [get_pins -of_objects $cell]
    set drivers {}
    foreach pin $own {
        if {[get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    return [list $own $drivers]
}

proc pin_slack {pin delay} {
    set slack [get_property $pin slack_$delay]
    if {$slack eq "" || abs($slack) > 1e6} {
        return 1e6
    }
    return $slack
}

# One step down for every cell of a threshold, the largest saving first. A swap is undone where a
# touched pin falls under the setup or the hold margin, or loses slack that it already lacked.
set original [dict create]
proc slower_step {from to} {
    global db clock_cells critical_cells setup_margin hold_margin tap_arrivals tap_fanin original
    set candidates {}
    foreach inst [logic_cells] {
        lassign [threshold_of [$inst getMaster]] base threshold
        if {$threshold ne $from || [$inst isDoNotTouch] || [dict exists $clock_cells [$inst getName]]} continue
        if {[dict exists $critical_cells [$inst getName]] || [[$inst getMaster] isSequential]} continue
        set slower [$db findMaster ${base}_ASAP7_75t_$to]
        if {$slower eq "NULL"} continue
        set saving [expr {[leakage_of $inst [$inst getMaster]] - [leakage_of $inst $slower]}]
        if {$saving <= 0} continue
        lappend candidates [list $saving $inst $slower]
    }

    set swapped 0
    set undone 0
    set tight 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate saving inst slower
        set cell [get_cells [$inst getName]]
        lassign [touched_pins $cell] own drivers

        set spare 1
        foreach pin $own {
            if {[pin_slack $pin max] < $setup_margin} {
                set spare 0
                break
            }
        }
        if {!$spare} {
            incr tight
            continue
        }
        set before {}
        foreach pin [concat $own $drivers] {
            lappend before [pin_slack $pin max] [pin_slack $pin min]
        }

        set master [$inst getMaster]
        $inst swapMaster $slower
        set keep 1
        foreach pin [concat $own $drivers] {setup hold} $before {
            if {[pin_slack $pin max] < min($setup_margin, $setup) || [pin_slack $pin min] < min($hold_margin, $hold)} {
                set keep 0
                break
            }
        }
        if {$keep && [dict exists $tap_fanin [$inst getName]]} {
            foreach {pin latest} $tap_arrivals {
                if {[get_property $pin arrival_max] > $latest} {
                    set keep 0
                    break
                }
            }
        }
        if {$keep} {
            if {![dict exists $original [$inst getName]]} {
                dict set original [$inst getName] $master
            }
            incr swapped
        } else {
            $inst swapMaster $master
            incr undone
        }
    }
    puts [format "leakage recovery: %s to %s, %d candidates, %d swapped, %d undone, %d without slack to spare" \
        $from $to [llength $candidates] $swapped $undone $tight]
    return [list [llength $candidates] $swapped $undone $tight]
}

# Endpoints under a limit, with their slack
proc ends_under {delay scene limit} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $limit] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

proc restore {inst} {
    global original
    if {$inst eq "NULL" || ![dict exists $original [$inst getName]]} {
        return 0
    }
    $inst swapMaster [dict get $original [$inst getName]]
    dict unset original [$inst getName]
    return 1
}

# Whole-design check: a swap also moves slack by tenths of a ps beyond the pins that it touched, and a
# register's clock pin moves the clock at the other registers of its leaf. Where an endpoint ends
# under its margin and under its slack before, the swapped cells of its worst path get their first
# threshold back, or else those of its whole fan-in cone, or else the swapped registers on the leaves
# of its start and end.
proc restore_paths {delay scene margin before} {
    set restored 0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        set end [get_full_name [get_property $path endpoint]]
        set floor $margin
        if {[dict exists $before $end]} {
            set floor [expr {min($margin, [dict get $before $end])}]
        }
        if {[get_property $path slack] >= $floor - 0.01} continue
        set count 0
        foreach point [get_property $path points] {
            incr count [restore [sta::sta_to_db_inst [get_property [get_property $point pin] instance]]]
        }
        if {$count == 0} {
            foreach cell [get_fanin -to [get_property $path endpoint] -only_cells] {
                incr count [restore [sta::sta_to_db_inst $cell]]
            }
        }
        if {$count == 0} {
            foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
                if {[catch {sta::sta_to_db_inst [get_property $pin instance]} inst] || $inst eq "NULL"} continue
                set clock [$inst findITerm CLK]
                if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
                foreach iterm [[$clock getNet] getITerms] {
                    incr count [restore [$iterm getInst]]
                }
            }
        }
        incr restored $count
    }
    return $restored
}

# Pins over a slew or capacitance limit
# A slower threshold drives less, so a swap can take the slew or the load of a net over its limit.
proc limit_violators {} {
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# The swapped cells at a pin over its limit: the pin's own cell and the drivers of its net
proc restore_limits {before} {
    set restored 0
    foreach name [limit_violators] {
        if {$name in $before} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set cells [get_cells -of_objects $pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend cells {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
        }
        foreach cell $cells {
            incr restored [restore [sta::sta_to_db_inst $cell]]
        }
    }
    return $restored
}

# Before
set limits_before [limit_violators]
lassign [leakage_by_threshold] leakage_before count_before
lassign [worst_slacks] setup_before hold_before reserve_before
set setup_ends [ends_under max slow $setup_margin]
set hold_ends [ends_under min fast $hold_margin]

# Two steps, so that a cell moved off SLVT may go on to RVT
set steps {}
foreach {from to} {SL L L R} {
    lappend steps $from $to [slower_step $from $to]
}

set restored 0
while {1} {
    set round [expr {[restore_paths max slow $setup_margin $setup_ends] + [restore_paths min fast $hold_margin $hold_ends]
        + [restore_limits $limits_before]}]
    if {$round == 0} break
    incr restored $round
}
puts "leakage recovery: $restored cells restored by the whole-design check"

# After
lassign [leakage_by_threshold] leakage_after count_after
lassign [worst_slacks] setup_after hold_after reserve_after

# What the path restores could not mend, and a tap beyond its arrival, stop the stage.
set missed {}
foreach {delay scene margin before} [list max slow $setup_margin $setup_ends min fast $hold_margin $hold_ends] {
    dict for {end slack} [ends_under $delay $scene $margin] {
        set floor $margin
        if {[dict exists $before $end]} {
            set floor [expr {min($margin, [dict get $before $end])}]
        }
        if {$slack < $floor - 0.01} {
            lappend missed [format "%s %s %.1f ps" $delay $end $slack]
        }
    }
}
foreach {pin latest} $tap_arrivals {
    if {[get_property $pin arrival_max] > $latest + 0.01} {
        lappend missed [format "tap %s arrives at %.1f ps, bound %.1f ps" [get_full_name $pin] \
            [get_property $pin arrival_max] $latest]
    }
}
foreach pin [limit_violators] {
    if {$pin ni $limits_before} {
        lappend missed "limit $pin"
    }
}
if {$reserve_after < min($setup_margin, $reserve_before) - 0.01} {
    lappend missed [format "ECO 1 registers %.1f ps beyond their aim, %.1f ps before" $reserve_after $reserve_before]
}
if {[llength $missed]} {
    error "leakage recovery: [llength $missed] margins broken: [join [lrange $missed 0 9] {; }]"
}

# Report
set report [open $::env(REPORTS_DIR)/5_4_leakage.rpt w]
puts $report "Leakage recovery on the routed base (flow/leakage_recovery.tcl), on extracted parasitics"
puts $report "Margins: setup $setup_margin ps at slow, hold $hold_margin ps at fast; taps within their bounds less $setup_margin ps"
puts $report ""
puts $report [format "%-10s %10s %10s %10s %8s" step candidates swapped undone tight]
foreach {from to result} $steps {
    puts $report [format "%-10s %10d %10d %10d %8d" "$from to $to" {*}$result]
}
puts $report "Restored by the whole-design check: $restored"
puts $report "Pins over a slew or capacitance limit: [llength $limits_before] before, [llength [limit_violators]] after"

# Swaps by kind of cell, first threshold to last
set kinds [dict create]
dict for {name master} $original {
    if {[string match hold* $name]} {
        set kind "hold buffer"
    } elseif {[$master isSequential]} {
        set kind register
    } else {
        set kind logic
    }
    set from [lindex [threshold_of $master] 1]
    set to [lindex [threshold_of [[$block findInst $name] getMaster]] 1]
    dict incr kinds "$kind, $from to $to"
}
puts $report ""
puts $report "Cells swapped by kind"
foreach kind [lsort [dict keys $kinds]] {
    puts $report [format "  %-28s %8d" $kind [dict get $kinds $kind]]
}
puts $report [format "  %-28s %8d" total [dict size $original]]

set total_before [tcl::mathop::+ {*}[dict values $leakage_before]]
set total_after [tcl::mathop::+ {*}[dict values $leakage_after]]
set cells [tcl::mathop::+ {*}[dict values $count_after]]
puts $report ""
puts $report "Logic cells and their leakage at slow (mW) by threshold"
puts $report [format "%-10s %10s %10s %10s %10s" threshold "cells" "cells" "leakage" "leakage"]
puts $report [format "%-10s %10s %10s %10s %10s" "" before after before after]
foreach kind {SL L R other} {
    puts $report [format "%-10s %10d %10d %10.4f %10.4f" $kind [dict get $count_before $kind] [dict get $count_after $kind] \
        [expr {1e3 * [dict get $leakage_before $kind]}] [expr {1e3 * [dict get $leakage_after $kind]}]]
}
puts $report [format "%-10s %10d %10d %10.4f %10.4f" total $cells $cells [expr {1e3 * $total_before}] [expr {1e3 * $total_after}]]
puts $report [format "SLVT share of logic cells: %.1f%% before, %.1f%% after" \
    [expr {100.0 * [dict get $count_before SL] / $cells}] [expr {100.0 * [dict get $count_after SL] / $cells}]]
puts $report ""
puts $report "Worst slack (ps) before and after, under the flow's constraints less the taps' bounds"
puts $report [format "  %-48s %8.1f %8.1f" "setup at slow" $setup_before $setup_after]
puts $report [format "  %-48s %8.1f %8.1f" "hold at fast" $hold_before $hold_after]
puts $report [format "  %-48s %8.1f %8.1f" "setup at slow, ECO 1 registers beyond their aim" $reserve_before $reserve_after]
puts $report [format "  %-48s %8d %8d" "setup endpoints under $setup_margin ps" [dict size $setup_ends] \
    [dict size [ends_under max slow $setup_margin]]]
puts $report [format "  %-48s %8d %8d" "hold endpoints under $hold_margin ps" [dict size $hold_ends] \
    [dict size [ends_under min fast $hold_margin]]]
close $report

write_db $::env(RESULTS_DIR)/5_4_leakage.odb
