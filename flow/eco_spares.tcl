# A metal-only ECO: each cell of the changed logic takes a free spare of its kind (function and drive,
# any threshold) near the logic that it joins. The spare's inputs leave their tie, and no cell is
# added, moved or resized.

set ::eco_spares_only 1
set ::eco_spare_use {}
set ::eco_tie_nets {}
set ::eco_last_place {}

proc eco_kind {master_name} {
    regsub {_ASAP7_75t_\w+$} $master_name {} kind
    return $kind
}

# Free spares by kind: gates whose inputs all still sit on spare ties
proc eco_free_spares {} {
    set free [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match spare_tie_* $name]} continue
        set tied 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_low_* [$net getName]]} {
                set tied 0
            }
        }
        if {$tied} {
            dict lappend free [eco_kind [[$inst getMaster] getName]] $inst
        }
    }
    return $free
}

# Mean place of the placed pins on the nets that a cell joins
proc eco_pins_place {pins} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {pin net_name} $pins {
        set net [eco_find_net $net_name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 64} continue
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc eco_cell {name master pins} {
    if {![info exists ::eco_spares]} {
        set ::eco_spares [eco_free_spares]
    }
    set kind [eco_kind [$master getName]]
    if {![dict exists $::eco_spares $kind] || ![llength [dict get $::eco_spares $kind]]} {
        error "eco: no free spare $kind for $name"
    }
    set place [eco_pins_place $pins]
    if {$place eq ""} {
        set place $::eco_last_place
    }
    if {$place eq ""} {
        error "eco: $name joins no placed pin"
    }
    set ::eco_last_place $place
    lassign $place x y

    set best ""
    foreach spare [dict get $::eco_spares $kind] {
        lassign [$spare getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $spare]
        }
    }
    lassign $best distance spare
    dict set ::eco_spares $kind [lsearch -all -inline -not -exact [dict get $::eco_spares $kind] $spare]

    # The spare's inputs leave their ties, whose nets are routed again.
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} continue
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        lappend ::eco_tie_nets [$tie getName]
        lappend ::eco_touched_nets [$tie getName]
    }
    lappend ::eco_spare_use [list $name [$spare getName] [$master getName] [[$spare getMaster] getName] \
        [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    return $spare
}

# After the graft: spares taken hold their size, and the tie nets join the touched nets.
proc eco_spares_finish {report_file} {
    foreach use $::eco_spare_use {
        [[ord::get_db_block] findInst [lindex $use 1]] setDoNotTouch 1
    }
    set ::eco_touched_nets [lsort -unique [concat $::eco_touched_nets $::eco_tie_nets]]

    set kinds [dict create]
    set total 0.0
    set worst 0.0
    foreach use $::eco_spare_use {
        lassign $use name spare master spare_master distance
        dict incr kinds [eco_kind $master]
        set total [expr {$total + $distance}]
        set worst [expr {max($worst, $distance)}]
    }
    set report [open $report_file w]
    puts $report [format "Spares taken: %d, distance from the pins they join: mean %.1f um, worst %.1f um" \
        [llength $::eco_spare_use] [expr {[llength $::eco_spare_use] ? $total / [llength $::eco_spare_use] : 0}] $worst]
    dict for {kind count} $kinds {
        puts $report [format "  %-10s %3d" $kind $count]
    }
    puts $report "Nets touched: [llength $::eco_touched_nets], of them [llength [lsort -unique $::eco_tie_nets]] tie nets"
    foreach use $::eco_spare_use {
        puts $report [format "%-50s %-28s %-22s %6.1f um" {*}[lrange $use 0 1] [lindex $use 3] [lindex $use 4]]
    }
    close $report
}
