# Spare cells of tcu, made after global placement: each input held by a tie cell, each output open,
# fixed on free sites so that no later stage moves them. Every spare's name starts with spare_, and
# every count of the logic leaves them out.

# The flow sources this inside a procedure, and the procedures below share these.
global block dbu level level_count site_width row_height origin_y taken spare_count tie_net tie_loads tie_fanout tie_count
global region core bin_width bin_height columns bin_rows flop_master flop_count gate_ties

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc master_of {kind threshold} {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$threshold]
    if {$master eq "NULL" || $master eq ""} {
        error "spares: no cell ${kind}_ASAP7_75t_$threshold"
    }
    return $master
}

# Kinds, in the order a cluster takes them
# ECO 1, mapped alone onto these kinds against the times at its taps, needs masks on the count and
# capture flags (AND2), a select of the state after the stopping slot (AOI22, AOI21, OAI21, NAND2, OR2)
# and inverters, about 116 cells. The walk's clusters hold its select and the flag clusters its masks,
# with room for as much again.
set walk_kinds {AOI22x1 10 AOI21x1 6 OAI21x1 6 INVx1 8 NAND2x1 5 OR2x2 5 AND2x2 4 OAI22x1 2 NOR2x1 2 BUFx2 2
                HB1xp67 2}
set flag_kinds {AND2x2 7 INVx1 2 NAND2x1 1 BUFx2 1 HB1xp67 1}
set general_kinds {INVx1 2 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 1 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1
                   XOR2x1 1 XNOR2x1 1 BUFx2 1 BUFx4f 1 HB1xp67 1 HB2xp67 1}
set flop_kind SDFHx1
set flops_per_counter 4
set free_flops 16
set general_cells 760
set tie_fanout 16
set gate_ties {}

# Rows by level (macros split a level into segments) and the sites that fixed cells, blockages and
# macros already take
set levels [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site [$row getSite]
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set origin_y [tcl::mathfunc::min {*}[dict keys $levels]]
set rows {}
dict for {y segments} $levels {
    set index [expr {($y - $origin_y) / $row_height}]
    lappend rows [list $index $y [lsort -integer -index 0 $segments]]
}
set rows [lsort -integer -index 0 $rows]
set level_count [expr {[lindex $rows end 0] + 1}]
array set level {}
foreach row $rows {
    set level([lindex $row 0]) [lrange $row 1 2]
}

array set taken {}
proc take {x0 y0 x1 y1} {
    global taken origin_y row_height
    set first [expr {int(floor(double($y0 - $origin_y) / $row_height))}]
    set last [expr {int(ceil(double($y1 - $origin_y) / $row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        lappend taken($index) [list $x0 $x1]
    }
}

set halo [micron 2]
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
            [expr {[$box yMax] + $halo}]
    } elseif {$status eq "FIRM" || $status eq "FIXED" || $status eq "LOCKED"} {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc is_free {index x0 x1} {
    global taken
    if {![info exists taken($index)]} {
        return 1
    }
    foreach span $taken($index) {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# The free site nearest a point for a cell of the given width, searched level by level outward
proc free_site {x y width} {
    global level level_count site_width origin_y row_height
    set home [expr {int(round(double($y - $origin_y) / $row_height))}]
    for {set reach 0} {$reach < 40} {incr reach} {
        set best {}
        foreach index [lsort -unique [list [expr {$home - $reach}] [expr {$home + $reach}]]] {
            if {![info exists level($index)]} continue
            lassign $level($index) row_y segments
            foreach segment $segments {
                lassign $segment row_x0 row_x1 orient
                set site [expr {int(round(double(min(max($x, $row_x0), $row_x1) - $row_x0) / $site_width))}]
                for {set step 0} {$step < 400} {incr step} {
                    set found 0
                    foreach candidate [list [expr {$site - $step}] [expr {$site + $step}]] {
                        set x0 [expr {$row_x0 + $candidate * $site_width}]
                        set x1 [expr {$x0 + $width}]
                        if {$x0 < $row_x0 || $x1 > $row_x1} continue
                        if {[is_free $index $x0 $x1]} {
                            set distance [expr {abs($x0 - $x) + abs($row_y - $y)}]
                            if {$best eq "" || $distance < [lindex $best 0]} {
                                set best [list $distance $index $x0 $orient]
                            }
                            set found 1
                            break
                        }
                    }
                    if {$found} break
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 end]
        }
    }
    error "spares: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

set spare_count 0
proc place_spare {name master x y} {
    global block origin_y row_height spare_count
    lassign [free_site $x $y [$master getWidth]] index x0 orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x0 [expr {$origin_y + $index * $row_height}]
    $inst setPlacementStatus LOCKED
    take $x0 [expr {$origin_y + $index * $row_height}] [expr {$x0 + [$master getWidth]}] \
        [expr {$origin_y + ($index + 1) * $row_height}]
    incr spare_count
    return $inst
}

# Ties: each cluster's inputs share tie cells of at most tie_fanout loads, which stand in the cluster.
# A tie's net is named apart from the cell, since extraction took a net and a cell of one name for a
# net without parasitics.
set tie_net ""
set tie_loads 0
set tie_count 0
proc tie_input {iterm x y threshold} {
    global block tie_net tie_loads tie_fanout tie_count
    if {$tie_net eq "" || $tie_loads >= $tie_fanout} {
        set tie [place_spare spare_tie_$tie_count [master_of TIELOx1 $threshold] $x $y]
        set tie_net [odb::dbNet_create $block spare_low_$tie_count]
        [$tie findITerm L] connect $tie_net
        $tie setDoNotTouch 1
        set tie_loads 0
        incr tie_count
    }
    $iterm connect $tie_net
    incr tie_loads
}

proc tie_inputs {inst x y threshold} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            tie_input $iterm $x $y $threshold
        }
    }
}

# A cluster of gates of a kind list, at most count cells, around a point
proc place_cluster {name x y kinds threshold {count 1000000}} {
    global tie_net gate_ties
    set tie_net ""
    set made 0
    set cells {}
    foreach {kind number} $kinds {
        for {set index 0} {$index < $number} {incr index} {
            lappend cells $kind
        }
    }
    set order {}
    while {[llength $order] < $count && [llength $cells]} {
        foreach {kind number} $kinds {
            set position [lsearch $cells $kind]
            if {$position < 0 || [llength $order] >= $count} continue
            lappend order $kind
            set cells [lreplace $cells $position $position]
        }
    }
    foreach kind $order {
        set inst [place_spare ${name}_$made [master_of $kind $threshold] $x $y]
        tie_inputs $inst $x $y $threshold
        $inst setDoNotTouch 1
        lappend gate_ties $tie_net
        incr made
    }
    return $made
}

# Places of the logic that the late changes join, by query
proc pin_places {pattern {outputs_only 0}} {
    global block
    set places {}
    foreach net [$block getNets] {
        if {![string match $pattern [string map {\\ {}} [$net getName]]]} continue
        foreach iterm [$net getITerms] {
            if {$outputs_only && ![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend places [list $x $y]
        }
    }
    if {![llength $places]} {
        error "spares: no net matches $pattern"
    }
    return $places
}

proc mean_place {places} {
    set sum_x 0
    set sum_y 0
    foreach place $places {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
    }
    return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

proc register_places {pattern} {
    global block
    set places {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend places [$inst getLocation]
        }
    }
    return $places
}

# ECO clusters, in SLVT since ECO 1 joins the walk loop
set walk_taps [mean_place [concat [pin_places {u_sequencer/state_after*} 1] [pin_places {u_sequencer/capture_after*} 1]]]
set walk_flags [mean_place [concat [pin_places {u_sequencer/slot_open*} 1] [pin_places {u_sequencer/slot_breakpoint*} 1]]]
set eco_cells 0
incr eco_cells [place_cluster spare_walk_0 {*}$walk_taps $walk_kinds SL]
incr eco_cells [place_cluster spare_walk_1 {*}$walk_flags $walk_kinds SL]
for {set counter 0} {$counter < 8} {incr counter} {
    set join [mean_place [pin_places "u_sequencer/count_slot*\\\[$counter\\\]"]]
    incr eco_cells [place_cluster spare_flag_$counter {*}$join $flag_kinds SL]
}

# Sequencer and counter region, from its registers' places (5th to 95th percentile)
set region_places [concat [register_places {u_sequencer/*}] [register_places {g_counter*}]]
proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set region_x [lmap place $region_places {lindex $place 0}]
set region_y [lmap place $region_places {lindex $place 1}]
set region [list [percentile $region_x 0.05] [percentile $region_y 0.05] [percentile $region_x 0.95] \
    [percentile $region_y 0.95]]

# Free area by region: the core in bins, each bin's row area less its fixed and placed cells
set core [$block getCoreArea]
set bin_width [micron 19]
set bin_height [expr {$row_height * 80}]
set columns [expr {int(ceil(double([$core dx]) / $bin_width))}]
set bin_rows [expr {int(ceil(double([$core dy]) / $bin_height))}]
array set free {}
for {set column 0} {$column < $columns} {incr column} {
    for {set bin_row 0} {$bin_row < $bin_rows} {incr bin_row} {
        set free($column,$bin_row) 0.0
    }
}
proc bin_of {x y} {
    global core bin_width bin_height columns bin_rows
    set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin_width))}]
    set bin_row [expr {min($bin_rows - 1, max(0, ($y - [$core yMin]) / $bin_height))}]
    return $column,$bin_row
}
foreach row $rows {
    lassign $row index row_y segments
    foreach segment $segments {
        lassign $segment row_x0 row_x1
        for {set x $row_x0} {$x < $row_x1} {set x $next} {
            set next [expr {[$core xMin] + (($x - [$core xMin]) / $bin_width + 1) * $bin_width}]
            set span [expr {min($row_x1, $next) - $x}]
            set free([bin_of $x $row_y]) [expr {$free([bin_of $x $row_y]) + double($span) * $row_height}]
        }
    }
}
foreach row_index [array names taken] {
    set row_y [expr {$origin_y + $row_index * $row_height}]
    foreach span $taken($row_index) {
        set key [bin_of [lindex $span 0] $row_y]
        if {[info exists free($key)]} {
            set free($key) [expr {$free($key) - double([lindex $span 1] - [lindex $span 0]) * $row_height}]
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    set key [bin_of {*}[$inst getLocation]]
    set free($key) [expr {$free($key) - double([$master getWidth]) * [$master getHeight]}]
}

# Site budgets: the general cells go to the bins in proportion to their free area. Inside the
# sequencer and counter region, which overflowed global routing when it was packed, a bin keeps half
# its share, and the other half goes to the nearest bin outside the region's edge.
proc inside_region {x y} {
    global region
    lassign $region x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
proc bin_centre {key} {
    global core bin_width bin_height
    lassign [split $key ,] column bin_row
    return [list [expr {[$core xMin] + $column * $bin_width + $bin_width / 2}] \
        [expr {[$core yMin] + $bin_row * $bin_height + $bin_height / 2}]]
}
set total_free 0.0
foreach key [array names free] {
    if {$free($key) < 0} {
        set free($key) 0.0
    }
    set total_free [expr {$total_free + $free($key)}]
}
array set share {}
foreach key [array names free] {
    set share($key) [expr {$general_cells * $free($key) / $total_free}]
}
foreach key [lsort [array names free]] {
    lassign [bin_centre $key] x y
    if {![inside_region $x $y] || $share($key) == 0} continue
    set moved [expr {$share($key) / 2.0}]
    set share($key) [expr {$share($key) - $moved}]
    lassign $region x0 y0 x1 y1
    set edges [list [list [expr {$x0 - $bin_width / 2}] $y] [list [expr {$x1 + $bin_width / 2}] $y] \
        [list $x [expr {$y0 - $bin_height / 2}]]]
    set target ""
    set nearest ""
    foreach edge $edges {
        set edge_key [bin_of {*}$edge]
        lassign [bin_centre $edge_key] edge_x edge_y
        if {[inside_region $edge_x $edge_y] || $free($edge_key) <= 0} continue
        set distance [expr {abs($edge_x - $x) + abs($edge_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set target $edge_key
        }
    }
    if {$target eq ""} {
        set share($key) [expr {$share($key) + $moved}]
    } else {
        set share($target) [expr {$share($target) + $moved}]
    }
}

# General clusters at the bins' centres
set general_made 0
set budget_report {}
foreach key [lsort -dictionary [array names free]] {
    set count [expr {int(round($share($key)))}]
    if {$count < 4} continue
    lassign [bin_centre $key] x y
    set made [place_cluster spare_[string map {, _} $key] $x $y $general_kinds R $count]
    incr general_made $made
    lappend budget_report [format "%-8s %6.1f um2 free  %3d spares" $key [expr {$free($key) / $dbu / $dbu}] $made]
}

# Spare flops on chosen clock leaves: the counters' gated leaves and the free core_clk tree, each
# flop joining the scan enable of the nearest scan flop; the chains take its SI after the tree.
proc nearest_scan_enable {x y} {
    global block
    set best ""
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [[$inst findITerm SE] getNet]]
        }
    }
    return [lindex $best 1]
}

set flop_master [master_of $flop_kind R]
set flop_count 0
proc place_flop {clock_net x y} {
    global flop_master flop_count tie_net
    set inst [place_spare spare_flop_$flop_count $flop_master $x $y]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect [nearest_scan_enable $x $y]
    tie_input [$inst findITerm D] $x $y R
    tie_input [$inst findITerm SI] $x $y R
    incr flop_count
}

proc gated_sinks_centre {gate} {
    global block
    set inst [$block findInst $gate]
    if {$inst eq "NULL" || $inst eq ""} {
        error "spares: no clock gate $gate"
    }
    set net [[$inst findITerm GCLK] getNet]
    set places {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend places [[$iterm getInst] getLocation]
        }
    }
    return [list $net [mean_place $places]]
}

for {set counter 0} {$counter < 8} {incr counter} {
    set tie_net ""
    lassign [gated_sinks_centre "g_counter\\\[$counter\\\].u_counter\\/u_config_gate\\/u_icg"] net centre
    for {set index 0} {$index < $flops_per_counter} {incr index} {
        place_flop $net {*}$centre
    }
}
# The free flops stand among each counter's registers on the free clock, so that they join leaves
# that the tree builds anyway rather than branches of their own.
set core_clock [[$block findBTerm core_clk] getNet]
proc free_sinks_centre {pattern net} {
    set places {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]
                && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend places [$inst getLocation]
        }
    }
    if {![llength $places]} {
        error "spares: no register of $pattern on [$net getName]"
    }
    return [mean_place $places]
}
for {set counter 0} {$counter < 8} {incr counter} {
    set tie_net ""
    set centre [free_sinks_centre "g_counter\\\[$counter\\\].u_counter/*" $core_clock]
    for {set index 0} {$index < $free_flops / 8} {incr index} {
        place_flop $core_clock {*}$centre
    }
}

# The gates' ties are held too. The flops' are not, since the chains take their SI after the tree.
foreach net [lsort -unique $gate_ties] {
    $net setDoNotTouch 1
}

global_connect

# Report
set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report "Spare cells: $spare_count ($eco_cells ECO 1 gates in SLVT, $general_made general gates, $flop_count flops, $tie_count ties)"
puts $report [format "Sequencer and counter region: %.1f %.1f to %.1f %.1f um" {*}[lmap value $region {expr {$value / 1000.0}}]]
foreach line $budget_report {
    puts $report $line
}
close $report
puts "spares: $spare_count cells ($eco_cells ECO 1 gates, $general_made general gates, $flop_count flops, $tie_count ties)"
