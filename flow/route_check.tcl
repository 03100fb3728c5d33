# Global route of the placed design, for overflow over the macro rows and elsewhere

read_db $::env(RESULTS_DIR)/3_place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set congestion_file $::env(REPORTS_DIR)/route_check_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -critical_nets_percentage 0 -verbose -congestion_report_file $congestion_file

# Regions: the macro rows with their channels, the central gap between them, and the logic strip
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_left {}
set macro_right {}
set macro_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
    if {[$box xMax] <= $centre} {
        lappend macro_left [$box xMax]
    } else {
        lappend macro_right [$box xMin]
    }
    set macro_top [expr {max($macro_top, [$box yMax])}]
}
set gap_left [tcl::mathfunc::max {*}$macro_left]
set gap_right [tcl::mathfunc::min {*}$macro_right]

set count [dict create "macro rows" 0 "central gap" 0 "logic strip" 0]
if {[file exists $congestion_file]} {
    set channel [open $congestion_file]
    while {[gets $channel line] >= 0} {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
        set x [expr {($x1 + $x2) / 2 * $dbu}]
        set y [expr {($y1 + $y2) / 2 * $dbu}]
        if {$y > $macro_top} {
            dict incr count "logic strip"
        } elseif {$x > $gap_left && $x < $gap_right} {
            dict incr count "central gap"
        } else {
            dict incr count "macro rows"
        }
    }
    close $channel
}
set report [open $::env(REPORTS_DIR)/route_check.rpt w]
dict for {region markers} $count {
    puts $report [format "%-12s %6d overflowing gcells" $region $markers]
}
close $report
