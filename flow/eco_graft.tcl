# Procedures of the ECO scripts: graft the cells of the changed logic onto a routed database, sweep
# what they leave unread, and place them with every other cell held.

# The flow's constraints load ECO 1's taps and open flags with the gates that ECO 1 was to add
# (constraints/tcu_flow.sdc). A load set on a net stands in for its wire's capacitance in timing, and
# no command takes it off again, so an ECO of the base reads the base's constraints without these
# lines, from a copy: its own gates and wires load the taps once grafted. Run 017: with the loads set
# to 0, the open flag of slot 3 was timed without its 9.5 fF of wire, and sign-off found 2.1 ps of
# setup missing where the flow gave +32.5 ps. Returns the copy's name in the results folder.
proc eco_start_constraints {name} {
    set in [open $::env(RESULTS_DIR)/$name]
    set lines [split [read $in] \n]
    close $in
    set kept {}
    set dropped 0
    foreach line $lines {
        if {[regexp {^set_load\s.*\[get_nets } $line]} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {$dropped == 0} {
        error "eco: no load on a net in $name, where the base's constraints load ECO 1's taps"
    }
    set copy [file rootname $name]_eco.sdc
    set out [open $::env(RESULTS_DIR)/$copy w]
    puts -nonewline $out [join $kept \n]
    close $out
    puts "eco: $dropped loads on nets left out of $name, in $copy"
    return $copy
}

# Names as the database holds them: the netlist's escaped names keep their escapes.
proc eco_db_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}

# A net of the database by its name in the changed netlist, or the net on a register's or an
# instantiated cell's output pin (pin:INSTANCE:PIN)
proc eco_find_net {name} {
    set block [ord::get_db_block]
    if {[regexp {^pin:(.*):([^:]+)$} $name -> instance pin]} {
        set inst [$block findInst [eco_db_name $instance]]
        if {$inst eq "NULL"} {
            error "eco: no cell $instance in the database"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "eco: $instance/$pin drives no net"
        }
        return $net
    }
    return [$block findNet [eco_db_name $name]]
}

# Cells of the changed logic, from scripts/eco_cells. Input ports join the database's nets of the same
# names. Each output port gets a new net, and the loads of the net that it replaces (the proc named by
# replaced_net gives that net's name) move onto it. Returns the new cells.
proc eco_graft {cells ports replaced_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set ::eco_touched_nets {}
    set ::eco_replaced_nets {}

    # Logic in front of the taps that the new cells read. A replaced net keeps its loads there, since
    # synthesis may have built one tap from another, and the taps read the values from before the
    # change.
    set tap_nets {}
    foreach port $ports {
        lassign $port instance bit direction net_name
        if {$direction eq "input" && [string match {[a-z]*_inverse_*} $net_name] == 0} {
            set net [eco_find_net $net_name]
            if {$net eq "NULL"} {
                error "eco: no net $net_name in the database for $instance $bit"
            }
            lappend tap_nets [$net getName]
        }
    }
    set ::eco_tap_nets $tap_nets
    set ahead [eco_fanin_cells $tap_nets]

    # Nets of the ports
    foreach port $ports {
        lassign $port instance bit direction net_name
        if {$direction in {grafted input}} continue
        set net_name [eco_db_name $net_name]
        set old_name [$replaced_net $instance $bit]
        if {$old_name eq ""} {
            odb::dbNet_create $block $net_name
            lappend ::eco_touched_nets $net_name
            continue
        }
        set old_name [eco_db_name $old_name]
        set old [$block findNet $old_name]
        if {$old eq "NULL"} {
            error "eco: no net $old_name for $instance $bit to replace"
        }
        if {[llength [$old getBTerms]]} {
            error "eco: $old_name drives a port"
        }
        set new [odb::dbNet_create $block $net_name]
        $old setDoNotTouch 0
        set moved 0
        foreach iterm [$old getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[dict exists $ahead [[$iterm getInst] getName]]} {
                eco_check_ahead [$iterm getInst] $ahead $tap_nets
                continue
            }
            $iterm disconnect
            $iterm connect $new
            incr moved
        }
        if {$moved == 0} {
            error "eco: $old_name has no loads to move"
        }
        lappend ::eco_touched_nets [$old getName] [$new getName]
        lappend ::eco_replaced_nets $old
    }

    # Cells and their inner nets
    set new_insts {}
    foreach cell $cells {
        lassign $cell name master_name pins
        set name [eco_db_name $name]
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no master $master_name"
        }
        set inst [eco_cell $name $master $pins]
        foreach {pin net_name} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: $master_name has no pin $pin"
            }
            set net [eco_find_net $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [eco_db_name $net_name]]
            }
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm connect $net
            $net setDoNotTouch $held
            lappend ::eco_touched_nets [$net getName]
        }
        lappend new_insts $inst
    }
    set ::eco_touched_nets [lsort -unique $::eco_touched_nets]

    # The new cells take the fastest threshold of their footprint, since they join the walk loop. Spares
    # keep their own.
    if {$::eco_spares_only} {
        return $new_insts
    }
    foreach inst $new_insts {
        if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell]} {
            set faster [$db findMaster ${cell}_ASAP7_75t_SL]
            if {$faster ne "NULL"} {
                $inst swapMaster $faster
            }
        }
    }
    return $new_insts
}

# A new cell of the changed logic. A metal-only revision takes a spare instead (flow/eco_spares.tcl).
set ::eco_spares_only 0
proc eco_cell {name master pins} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        error "eco: cell $name is already in the database"
    }
    return [odb::dbInst_create $block $master $name]
}

# Combinational cells in the fan-in of nets, up to registers, macros and ports
proc eco_fanin_cells {net_names} {
    set block [ord::get_db_block]
    set cells {}
    set queue $net_names
    set seen {}
    while {[llength $queue]} {
        set name [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [[$input getNet] getName]
                }
            }
        }
    }
    return $cells
}

# A cell in front of the taps must drive nothing else up to the taps, or its other loads would keep
# the values from before the change.
proc eco_check_ahead {inst ahead tap_nets} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getName] in $tap_nets} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            if {![dict exists $ahead [$other getName]]} {
                error "eco: [$inst getName] feeds the taps and also [$other getName]"
            }
            eco_check_ahead $other $ahead $tap_nets
        }
    }
}

# Logic that no longer drives anything after the graft, from the nets whose loads moved back to the
# registers. Returns the names of the removed cells.
proc eco_sweep {nets} {
    set block [ord::get_db_block]
    set removed {}
    set queue [lmap net $nets {$net getName}]
    while {[llength $queue]} {
        set net [$block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {$loads} continue
        foreach inst $drivers {
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} continue
            set live 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} { set live 1 }
                }
                if {[llength [[$iterm getNet] getBTerms]]} { set live 1 }
            }
            if {$live} continue
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            lappend removed [$inst getName]
            set held {}
            foreach input $inputs {
                lappend held $input [$input isDoNotTouch]
                $input setDoNotTouch 0
            }
            odb::dbInst_destroy $inst
            foreach {input state} $held {
                $input setDoNotTouch $state
                lappend queue [$input getName]
                lappend ::eco_touched_nets [$input getName]
            }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# New cells start at the mean place of the pins that they connect to, then the detailed placer puts
# them on free sites with every other cell locked.
proc eco_new_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        if {![dict exists $::eco_start_cells [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc eco_place {} {
    set block [ord::get_db_block]
    set new_insts [lmap inst [eco_new_cells] {
        if {[$inst getPlacementStatus] ne "NONE"} continue
        set inst
    }]
    set new_names {}
    foreach inst $new_insts {
        dict set new_names [$inst getName] 1
    }
    set pending $new_insts
    for {set pass 0} {$pass < 4 && [llength $pending]} {incr pass} {
        set later {}
        foreach inst $pending {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                # Clock roots and the scan enable say nothing of where a cell belongs.
                if {[llength [$net getITerms]] > 64} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[dict exists $new_names [$neighbour getName]] && [$neighbour getPlacementStatus] eq "NONE"} continue
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] == 0} {
                lappend later $inst
                continue
            }
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        set pending $later
    }
    if {[llength $pending]} {
        error "eco: [llength $pending] new cells connect to nothing placed, such as [[lindex $pending 0] getName]"
    }

    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]]} continue
        if {[info exists ::eco_resized] && [$inst getName] in $::eco_resized} continue
        if {[dict exists $::eco_split_buffers [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# A tap that the base already reads hands its loads in the new cells to a buffer of their own, set
# down beside the tap's driver, so that the gates of the base that read the tap see its short wire
# and one input more, and not the new cells' long wires. Run 017: the open flag of slot 4, a NOR2
# that the walk goes on through to the open flag of slot 5, drove four gates of the base and eight
# new mask gates up to 18 um off, with 96 ps of slew. Returns the new buffers.
set ::eco_split_buffers {}
proc eco_split_taps {net_names new_cells master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set new_names {}
    foreach inst $new_cells {
        dict set new_names [$inst getName] 1
    }
    set buffers {}
    foreach name $net_names {
        set net [$block findNet [eco_db_name $name]]
        if {$net eq "NULL"} {
            error "eco: no tap $name to split"
        }
        set driver ""
        set own {}
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[dict exists $new_names [[$iterm getInst] getName]]} {
                lappend own $iterm
            } elseif {[$iterm isInputSignal]} {
                incr others
            }
        }
        if {$driver eq "" || $others == 0 || [llength $own] < 2} continue
        set buffer_name "eco_split_[dict size $::eco_split_buffers]"
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set split [odb::dbNet_create $block "${buffer_name}_net"]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm $own {
            $iterm disconnect
            $iterm connect $split
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $split
        $net setDoNotTouch $held
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set ::eco_split_buffers $buffer_name 1
        lappend ::eco_touched_nets [$net getName] [$split getName]
        lappend buffers $buffer
        puts "eco: [$net getName] hands [llength $own] loads in the new cells to $buffer_name ($others loads of the base stay)"
    }
    return $buffers
}

# The new cells come sized for synthesis's estimate of the taps. After a first route they are sized
# and buffered again on extracted parasitics, together with the logic on the paths through the ECO's
# own cells. Registers, the clock tree and all off those paths are held. What changed is placed and
# routed again in an incremental round; cells that grew move to the nearest free sites.
proc eco_repair_setup {{moves {}}} {
    set block [ord::get_db_block]
    set taps {}
    foreach name $::eco_tap_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend taps $net
        }
    }
    set clock_cells {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_start_cells $name] || [$inst isDoNotTouch]} continue
        if {![[$inst getMaster] isSequential] && ![dict exists $clock_cells $name]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    foreach net $taps {
        $net setDoNotTouch 0
    }
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    global_route -start_incremental
    set outside [eco_hold_outside [eco_scope max slow $::env(ECO_SIZE_MARGIN)]]
    set sequence [expr {[llength $moves] ? [list -sequence $moves] : {}}]
    repair_timing -setup -skip_gate_cloning -skip_pin_swap -skip_remap -skip_buffer_removal \
        -setup_margin $::env(ECO_SIZE_MARGIN) {*}$sequence
    eco_release $outside
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    foreach net $taps {
        $net setDoNotTouch 1
    }

    # Cells of the start that changed size are placed again, beside the new cells.
    set ::eco_resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_start_cells $name]} continue
        if {[[$inst getMaster] getName] eq [dict get $::eco_start_cells $name]} continue
        lappend ::eco_resized $name
    }
    foreach inst [eco_new_cells] {
        if {![string match "*_inverse_*" [$inst getName]] && [$inst getPlacementStatus] ne "NONE"
            && ![dict exists $::eco_graft_cells [$inst getName]]} {
            $inst setPlacementStatus NONE
        }
    }
    eco_reroute
}

# After the setup rounds: cells on the ECO's paths still under the margin swap to the fastest
# threshold of their footprint, with no change to any wire, and the ECO's paths under the hold
# margin get delay cells, which are placed and routed in an incremental round of their own.
proc eco_repair {} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    eco_vt_swap 4
    set own [llength [eco_own_paths min fast $::env(ECO_HOLD_MARGIN)]]
    with_output_to_variable ends [list report_checks -path_delay min -scenes fast -format end -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    puts "eco: $own ends under the hold margin on the ECO's paths, [regexp -all {VIOLATED} $ends] hold misses in all"
    if {$own == 0} return

    global_route -start_incremental
    set outside [eco_hold_outside [eco_scope min fast $::env(ECO_HOLD_MARGIN)]]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint
    eco_release $outside
    foreach inst [eco_new_cells] {
        if {[string match hold* [$inst getName]]} {
            $inst setPlacementStatus NONE
        }
    }
    eco_reroute
    eco_hold_report
}

# Cells on the ECO's paths that still miss the setup margin swap to the fastest threshold of the same
# footprint. The wires stay, since the pins do.
proc eco_vt_swap {rounds} {
    set db [ord::get_db]
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [eco_own_paths max slow $::env(ECO_SETUP_MARGIN)]
        set swapped 0
        foreach end $ends {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_clock]} continue
                set inst [sta::sta_to_db_inst [get_property $pin instance]]
                if {$inst eq "NULL"} continue
                # A register keeps its threshold: a faster one takes hold slack from every path that it
                # launches, its scan link too, which the ECO's hold round does not see.
                if {[[$inst getMaster] isSequential]} continue
                set name [[$inst getMaster] getName]
                if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> cell]} continue
                set faster [$db findMaster ${cell}_ASAP7_75t_SL]
                if {$faster eq "NULL"} continue
                $inst swapMaster $faster
                incr swapped
            }
        }
        puts "eco: round [expr {$round + 1}] of threshold swaps: [llength $ends] ends under the margin on the ECO's paths, $swapped cells swapped"
        if {$swapped == 0} break
    }
}

# The ECO's own cells: those it added, and cells of the start that it moved. A later session reads
# them from the file that eco_finish writes.
proc eco_own_cells {} {
    set block [ord::get_db_block]
    if {![info exists ::eco_start_places]} {
        set file [open $::env(RESULTS_DIR)/eco_own_cells.txt]
        set names [split [string trim [read $file]] \n]
        close $file
        return [lmap name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: own cell $name is not in the database"
            }
            set inst
        }]
    }
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set name [$inst getName]
        if {[dict exists $::eco_start_places $name] && [$inst getLocation] eq [dict get $::eco_start_places $name]} continue
        lappend cells $inst
    }
    return $cells
}

# For each endpoint, its worst paths under the slack that pass through, start at or end at one of
# the ECO's own cells (delay max at the slow scene, or min at the fast one), at most count of them.
# For hold, paths into the other registers of a clock leaf that a new flop joined count too: the
# new load makes that leaf's clock later, which takes hold slack from every path it captures.
proc eco_own_paths {delay scene slack {count 1}} {
    set through {}
    set registers {}
    set leaves {}
    foreach inst [eco_own_cells] {
        set cell [sta::find_instance [$inst getName]]
        if {$cell eq "NULL" || $cell eq ""} {
            error "eco: timing has no cell [$inst getName]"
        }
        if {[[$inst getMaster] isSequential]} {
            lappend registers $cell
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                dict set leaves [$clock getNet] 1
            }
        } else {
            lappend through $cell
        }
    }
    set captured {}
    if {$delay eq "min"} {
        foreach leaf [dict keys $leaves] {
            foreach iterm [$leaf getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} continue
                set cell [sta::find_instance [$inst getName]]
                if {$cell ni $registers} {
                    lappend captured $cell
                }
            }
        }
    }
    set options [list -path_delay $delay -scenes $scene -slack_max $slack -group_path_count 1000000 \
        -endpoint_path_count $count -unique_paths_to_endpoint]
    set paths {}
    foreach selection [list [list -through $through] [list -from $registers] [list -to $registers] \
        [list -to $captured]] {
        if {[llength [lindex $selection 1]] == 0} continue
        foreach path [find_timing_paths {*}$options {*}$selection] {
            set end [get_full_name [get_property $path endpoint]]
            dict lappend paths $end [list [get_property $path slack] $path]
        }
    }
    set worst {}
    dict for {end list} $paths {
        foreach entry [lrange [lsort -real -index 0 $list] 0 [expr {$count - 1}]] {
            lappend worst [lindex $entry 1]
        }
    }
    return $worst
}

# Cells and nets of the ECO's paths under the slack, up to 100 an endpoint, and the ECO's own cells.
# The other loads of those nets are in reach too, since a smaller load is often what speeds a path.
proc eco_scope {delay scene slack} {
    set scope {}
    foreach inst [eco_own_cells] {
        dict set scope $inst 1
    }
    set paths [eco_own_paths $delay $scene $slack 100]
    foreach path $paths {
        foreach point [get_property $path points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            dict set scope [$iterm getInst] 1
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $scope $net]} continue
            dict set scope $net 1
            foreach load [$net getITerms] {
                dict set scope [$load getInst] 1
            }
        }
    }
    puts "eco: [llength $paths] paths under $slack ps through the ECO's cells ($delay), [dict size $scope] cells and nets in reach of the repair"
    return $scope
}

# Dont-touch on every cell and signal net outside the scope, returning those newly held
proc eco_hold_outside {scope} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $scope $inst] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    foreach net [$block getNets] {
        if {[dict exists $scope $net] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}

proc eco_release {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# Hold on the ECO's paths and elsewhere after the hold round
proc eco_hold_report {} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set worst ""
    foreach path [eco_own_paths min fast 1000] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts "eco: worst hold slack on the ECO's paths $worst, in all [worst_slack -min]"
}

# True when setup misses on the ECO's paths, on extracted parasitics at the slow corner
proc eco_setup_miss {} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set misses [llength [eco_own_paths max slow 0]]
    puts "eco: $misses setup misses on the ECO's paths, worst setup slack in all [worst_slack -max]"
    return [expr {$misses > 0}]
}

# The cells without a place go to free sites, and the touched nets are routed again.
proc eco_reroute {} {
    eco_place
    global_connect
    eco_unroute [eco_changed_nets]
    eco_mark_unrouted
    global_route -end_incremental
    eco_route
}

proc eco_route {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 -verbose 1
}

# New flops become scan flops of the same edge, size and threshold, as in the base, with the scan
# enable joined once they are placed (eco_scan_enables) and SI left for the stitch.
proc eco_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set ::eco_flops {}
    foreach inst [eco_new_cells] {
        set master [$inst getMaster]
        if {![$master isSequential]} continue
        if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge size vt]} {
            error "eco: new register [$inst getName] ([$master getName]) has no scan twin"
        }
        set name [$inst getName]
        set connections {}
        foreach pin {CLK D QN} {
            lappend connections $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
        foreach {pin net} $connections {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        lappend ::eco_flops $name
    }
}

# Each new scan flop takes its scan enable from the nearest scan flop of the start, a leaf of the
# base's scan-enable tree. The port's own net drives only the port's input buffer, and is held.
proc eco_scan_enables {} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![dict exists $::eco_start_cells [$inst getName]]} continue
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set enable [$inst findITerm SE]
        if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
        lappend flops [list {*}[$inst getLocation] [$enable getNet]]
    }
    foreach name $::eco_flops {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set best ""
        foreach flop $flops {
            lassign $flop fx fy net
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set enable_net $net
            }
        }
        if {$best eq ""} {
            error "eco: no scan flop of the start to take the scan enable from"
        }
        set held [$enable_net isDoNotTouch]
        $enable_net setDoNotTouch 0
        [$inst findITerm SE] connect $enable_net
        $enable_net setDoNotTouch $held
        lappend ::eco_touched_nets [$enable_net getName]
    }
}

# Each new flop joins the clock leaf of the nearest register that the same clock root reaches
# through the tree's buffers and inverters, preferring registers of its own unit. Clock gates are no
# such register: a leaf that feeds only gates is on no scan chain.
proc eco_clock_leaves {} {
    set block [ord::get_db_block]
    foreach name $::eco_flops {
        set flop [$block findInst $name]
        set root [[$flop findITerm CLK] getNet]
        set sinks {}
        set queue [list $root]
        set seen {}
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {$inst eq $flop} continue
                set master [$inst getMaster]
                if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"
                        && ![string match ICG* [$master getName]]} {
                    if {[dict exists $::eco_start_cells [$inst getName]]} {
                        lappend sinks $inst
                    }
                } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} [$master getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            }
        }
        if {[llength $sinks] == 0} {
            error "eco: no register on the clock tree of [$root getName] for $name"
        }
        regexp {^(.*)/[^/]+/[^/]+$} [string map {\\/ /} $name] -> unit
        set own [lmap sink $sinks {
            if {![string match "$unit/*" [string map {\\/ /} [$sink getName]]]} continue
            set sink
        }]
        if {[llength $own]} {
            set sinks $own
        }
        lassign [$flop getLocation] x y
        set best ""
        foreach sink $sinks {
            lassign [$sink getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $sink
                set best_distance $distance
            }
        }
        set leaf [[$best findITerm CLK] getNet]
        set held [list $root [$root isDoNotTouch] $leaf [$leaf isDoNotTouch]]
        $root setDoNotTouch 0
        $leaf setDoNotTouch 0
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $leaf
        foreach {net state} $held {
            $net setDoNotTouch $state
        }
        lappend ::eco_touched_nets [$leaf getName]
        puts "eco: $name joins clock leaf [$leaf getName] of [$best getName]"
    }
}

# Each new flop enters the chain that passes nearest it among the scan flops of its own clock leaf,
# next to one of them. The flops of a leaf lie together, so the new flops spread over the chains
# as the leaves do, and every link that a new flop makes stays on its leaf or takes the place of a
# link that already crossed leaves. The chain list of the revision follows.
proc eco_stitch {chain_in chain_out chains_of_clock max_length} {
    set block [ord::get_db_block]
    set chains {}
    set chain_of {}
    set file [open $chain_in]
    while {[gets $file line] >= 0} {
        if {![regexp {^chain (\d+) (\S+) (\S+) (.*)$} $line -> chain scan_in scan_out members]} {
            error "eco: chain list line not understood: [string range $line 0 60]"
        }
        # Names keep their escapes, as the chain list writes them.
        set members [regexp -all -inline {\S+} $members]
        dict set chains $chain [list $scan_in $scan_out $members]
        foreach member $members {
            if {[$block findInst $member] eq "NULL"} {
                error "eco: chain $chain lists $member, which is not in the database"
            }
            dict set chain_of $member $chain
        }
    }
    close $file
    dict for {chain entry} $chains {
        dict set start_lengths $chain [llength [lindex $entry 2]]
    }

    foreach name $::eco_flops {
        set flop [$block findInst $name]
        set leaf [[$flop findITerm CLK] getNet]
        lassign [$flop getLocation] x y

        # The nearest scan flop of the leaf in a chain of the flop's clock that has room
        set best ""
        foreach iterm [$leaf getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $flop || [[$iterm getMTerm] getName] ne "CLK"} continue
            set member [$inst getName]
            if {![dict exists $chain_of $member]} continue
            set chain [dict get $chain_of $member]
            if {$chain ni $chains_of_clock} continue
            if {[llength [lindex [dict get $chains $chain] 2]] >= $max_length} continue
            lassign [$inst getLocation] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_chain $chain
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco: no chain of its clock with room passes leaf [$leaf getName] of $name"
        }

        # Before or after that flop: beside a second flop of the leaf if there is one, else where
        # the chain's wire grows least. A synchronizer's first stage keeps its second behind it.
        lassign [dict get $chains $best_chain] scan_in scan_out members
        set at [lsearch -exact $members [$best getName]]
        set choices {}
        foreach place [list $at [expr {$at + 1}]] {
            if {$place >= [llength $members]} continue
            set after [$block findInst [lindex $members $place]]
            set before ""
            if {$place > 0} {
                set before [$block findInst [lindex $members [expr {$place - 1}]]]
            }
            if {$before ne "" && [string match {*/stage_0*} [string map {\\/ /} [$before getName]]]} continue
            set same_leaf 0
            set growth 0
            foreach neighbour [list $before $after] {
                if {$neighbour eq ""} continue
                if {[[$neighbour findITerm CLK] getNet] eq $leaf} {
                    incr same_leaf
                }
                lassign [$neighbour getLocation] nx ny
                incr growth [expr {abs($nx - $x) + abs($ny - $y)}]
            }
            if {$before ne ""} {
                lassign [$before getLocation] bx by
                lassign [$after getLocation] ax ay
                incr growth [expr {-abs($bx - $ax) - abs($by - $ay)}]
            }
            lappend choices [list $place [expr {-$same_leaf}] $growth]
        }
        if {[llength $choices] == 0} {
            error "eco: $name finds no place beside [$best getName] in chain $best_chain"
        }
        set place [lindex [lsort -integer -index 1 [lsort -integer -index 2 $choices]] 0 0]
        set next [$block findInst [lindex $members $place]]

        # The scan enable comes from the same branch of its tree as the neighbour's, since the port's
        # own net, which the flop took in eco_scan_flops, runs too far for the flops' slew limit.
        set enable_net [[$best findITerm SE] getNet]
        set enable_held [$enable_net isDoNotTouch]
        $enable_net setDoNotTouch 0
        [$flop findITerm SE] disconnect
        [$flop findITerm SE] connect $enable_net
        $enable_net setDoNotTouch $enable_held
        lappend ::eco_touched_nets [$enable_net getName]

        set scan_net [[$next findITerm SI] getNet]
        set output [[$flop findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "$name/QN"]
            [$flop findITerm QN] connect $output
        }
        set held [list $scan_net [$scan_net isDoNotTouch] $output [$output isDoNotTouch]]
        $scan_net setDoNotTouch 0
        $output setDoNotTouch 0
        [$flop findITerm SI] connect $scan_net
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $output
        foreach {net state} $held {
            $net setDoNotTouch $state
        }
        lappend ::eco_touched_nets [$scan_net getName] [$output getName]
        dict set chains $best_chain [list $scan_in $scan_out [linsert $members $place $name]]
        dict set chain_of $name $best_chain
        puts "eco: $name enters chain $best_chain before [$next getName], beside [$best getName] of leaf [$leaf getName]"
    }

    set file [open $chain_out w]
    dict for {chain entry} $chains {
        lassign $entry scan_in scan_out members
        puts $file "chain $chain $scan_in $scan_out [join $members]"
        set added [expr {[llength $members] - [dict get $start_lengths $chain]}]
        if {$added} {
            puts "eco: chain $chain takes $added new flops, [llength $members] in all"
        }
    }
    close $file
}

# Signal nets of the new cells and of the start's cells that changed master or place
proc eco_changed_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_start_cells $name] && [[$inst getMaster] getName] eq [dict get $::eco_start_cells $name]
            && [$inst getLocation] eq [dict get $::eco_start_places $name]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getNet] getName]
            }
        }
    }
    return $nets
}

# Nets that lost their wires in a repair step without a change of pins are not seen as changed by the
# incremental global route. One pin of each is joined again, so that they are routed too.
proc eco_mark_unrouted {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [$net isSpecial]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
        set iterm [lindex $iterms 0]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $net setDoNotTouch $held
        incr count
    }
    puts "eco: $count nets without wires go to the router"
}

# Wires of the touched nets go, so that the router wires them anew.
proc eco_unroute {names} {
    set block [ord::get_db_block]
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Endpoints of the registers that an ECO changes, worst setup at the slow corner and hold at the fast
# one, on the parasitics read
proc eco_report_endpoints {registers file} {
    set pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
    set out [open $file w]
    foreach {delay corner} {max slow min fast} {
        with_output_to_variable paths [list report_checks -path_delay $delay -scenes $corner -to $pins \
            -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1]
        puts $out $paths
    }
    close $out
}

# Start of an ECO round: sign-off's parasitics of the start revision, the report before the change, and
# an incremental global route over the routed design without its fillers
proc eco_begin {registers} {
    set ::eco_registers $registers
    set ::eco_start_cells {}
    set ::eco_start_places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_start_cells [$inst getName] [[$inst getMaster] getName]
        dict set ::eco_start_places [$inst getName] [$inst getLocation]
    }
    foreach {corner file} [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)] {
        read_spef -corner $corner $file
    }
    eco_report_endpoints $registers $::env(REPORTS_DIR)/eco_before.rpt
    remove_fillers
    source $::env(PLATFORM_DIR)/fastroute.tcl
    source $::env(PROJECT_DIR)/flow/global_route.tcl
    global_route -start_incremental
}

# End of an ECO round: the new cells placed and powered, the touched nets routed again, the fillers
# back, and the database written as the fill step's result, from which the flow's final report and
# GDS steps go on
proc eco_finish {removed} {
    eco_scan_flops
    eco_place
    eco_scan_enables
    set ::eco_graft_cells {}
    foreach inst [eco_new_cells] {
        dict set ::eco_graft_cells [$inst getName] 1
    }
    eco_clock_leaves
    eco_stitch $::env(ECO_CHAINS_IN) $::env(RESULTS_DIR)/scan_chains.txt $::eco_chains_of_clock 800
    global_connect
    eco_unroute [concat $::eco_touched_nets [eco_changed_nets]]
    eco_mark_unrouted
    global_route -end_incremental
    eco_route
    if {[eco_setup_miss]} {
        eco_repair_setup
    }
    if {[eco_setup_miss]} {
        eco_repair_setup {size vt_swap}
    }
    eco_repair
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    set summary [open $::env(REPORTS_DIR)/eco_cells.rpt w]
    puts $summary "Grafted cells: $::eco_grafted"
    puts $summary "New cells at the end: [llength [eco_new_cells]]"
    puts $summary "Removed cells: [llength $removed]"
    foreach name $removed {
        puts $summary "  removed $name"
    }
    close $summary
    set file [open $::env(RESULTS_DIR)/eco_own_cells.txt w]
    puts $file [join [lmap inst [eco_own_cells] {$inst getName}] \n]
    close $file
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}

# An ECO round on the changed logic of the graft script: new flops of core_clk enter chains 0 to 21,
# which shift on that clock (flow/scan_stitch.tcl).
proc eco_run {registers replaced_net {split_taps {}}} {
    set ::eco_chains_of_clock {}
    for {set chain 0} {$chain < 22} {incr chain} {
        lappend ::eco_chains_of_clock $chain
    }
    eco_begin $registers
    source $::env(ECO_GRAFT)
    set grafted [eco_graft $eco_cells $eco_ports $replaced_net]
    set ::eco_grafted [llength $grafted]
    if {[llength $split_taps]} {
        eco_split_taps $split_taps $grafted BUFx4f_ASAP7_75t_SL
    }
    set removed [eco_sweep $::eco_replaced_nets]
    eco_finish $removed
}
