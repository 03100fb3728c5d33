# Feed points of the grid for the sign-off configuration: both ends of every M9 strap, where the
# neighbours' grid continues over the north and south edges
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $::env(SOURCES) w]
puts $output "\[power.sources\]"
foreach name {VDD VSS} {
    set points {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set half [expr {([$box xMax] - [$box xMin]) / 2.0 / $dbu}]
            foreach y [list [expr {[$box yMin] / double($dbu) + $half}] [expr {[$box yMax] / double($dbu) - $half}]] {
                lappend points [format {["M9", %.3f, %.3f]} $x $y]
            }
        }
    }
    puts $output "$name = \[[join $points {, }]\]"
}
close $output
