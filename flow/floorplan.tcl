# Die and core of tcu, sized from the synthesized netlist before the flow initializes the floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taps of the late changes
# Synthesis keeps the nets at which ECO 1 and ECO 2 join the logic. The layout's repairs may not
# rebuild or rename them, or the ECO scripts could not find them in the routed database.
set tap_pattern {^(u_sequencer/(state_after|slot_breakpoint|slot_open|capture_after|count_slot[1-5]|capture_next|capture_on_next)|g_counter\[[0-9]+\]\.u_counter/(read_select|write_select|write_control|walk_need|written_event|update_wrap)|u_config/unit_rdata)(\[[0-9]+\])*$}
set taps 0
foreach net [$block getNets] {
    if {[regexp $tap_pattern [string map {\\ {}} [$net getName]]]} {
        $net setDoNotTouch 1
        incr taps
    }
}
if {$taps != 207} {
    error "floorplan: $taps nets of the late changes' taps, not 207"
}

# Synthesized area, cells and macros apart
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at the outline of release 1.0
# The outline was sized at RTL freeze, at the starting utilization and aspect ratio, and the tile is
# built to it, so the core keeps those rows and sites whatever the netlist's area is now.
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set rows $::env(CORE_ROWS)
set sites $::env(CORE_SITES)
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

# The macro rows and their pin channels must fit with room for the central gap and the logic strip.
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_master [$inst getMaster]
        incr macros
    }
}
set macro_rows $::env(TCU_MACRO_ROWS)
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set pairs [expr {$macros / (2 * $macro_rows)}]
set macro_span [expr {$pairs * (2 * $macro_width + $::env(MACRO_CHANNEL))}]
set central_gap [expr {$core_width - $macro_span}]
set strip_height [expr {$core_height - $macro_rows * $macro_height}]
if {$central_gap < $::env(MACRO_CHANNEL) || $strip_height < $macro_rows * $macro_height / 3} {
    error "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um leaves a central gap of [format %.2f $central_gap] um and a strip of [format %.2f $strip_height] um"
}

set margin $::env(FLOORPLAN_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $rows \
    [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
puts [format "Floorplan: starting utilization %.1f%%, aspect ratio %.2f, central gap %.2f um, logic strip %.2f um" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {$core_width / $core_height}] $central_gap $strip_height]
