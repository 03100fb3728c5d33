# Clock trunks of tcu from the west edge, ahead of the tree builder

# A trunk runs straight from a clock pin to a point, with one buffer every 60 um or less and the
# last at the point, which takes over every load of the pin. The buffers are kept out of later
# repair, so the tree builder starts below them.
proc build_trunk {port x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set trunk_master [[ord::get_db] findMaster $::env(CTS_BUF_CELL)]
    set trunk_spacing 60.0
    set bterm [$block findBTerm $port]
    set source_net [$bterm getNet]
    set loads [$source_net getITerms]
    set box [$bterm getBBox]
    set start_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set start_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set count [expr {max(1, int(ceil(hypot($x - $start_x, $y - $start_y) / $trunk_spacing)))}]

    set net $source_net
    for {set index 1} {$index <= $count} {incr index} {
        # Buffers and nets need names of their own: a flat netlist holds both in one name space.
        set name ${port}_trunk_buffer_$index
        set buffer [odb::dbInst_create $block $trunk_master $name]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${port}_trunk_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set along [expr {double($index) / $count}]
        $buffer setLocation [expr {round(($start_x + $along * ($x - $start_x)) * $dbu)}] \
            [expr {round(($start_y + $along * ($y - $start_y)) * $dbu)}]
        $buffer setPlacementStatus PLACED
        set_dont_touch $name
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    puts [format "Clock trunk: %s, %d buffers to (%.1f, %.1f) um, %d loads on %s" \
        $port $count $x $y [llength $loads] [$net getName]]
}

# Trunk ends
# core_clk ends at the centre of the logic strip above the macro rows, and dbg_clk at the mean
# place of its registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
}
set strip_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set strip_y [expr {($macro_top + [$core yMax]) / 2.0 / $dbu}]

set debug_x 0.0
set debug_y 0.0
set debug_loads [[[$block findBTerm dbg_clk] getNet] getITerms]
foreach load $debug_loads {
    lassign [[$load getInst] getLocation] x y
    set debug_x [expr {$debug_x + $x}]
    set debug_y [expr {$debug_y + $y}]
}
set debug_x [expr {$debug_x / [llength $debug_loads] / $dbu}]
set debug_y [expr {$debug_y / [llength $debug_loads] / $dbu}]

build_trunk core_clk $strip_x $strip_y
build_trunk dbg_clk $debug_x $debug_y
