# Trace registers in the central gap
# The write data and read data registers stand between the macro halves, level with the macro row,
# so that the write bus and the read merge run along the row over the macros and drop into each
# channel, and the logic strip keeps its tracks for the comparator broadcast.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set gap_left [$core xMin]
set gap_right [$core xMax]
set macro_top [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $centre} {
        set gap_left [expr {max($gap_left, [$box xMax])}]
    } else {
        set gap_right [expr {min($gap_right, [$box xMin])}]
    }
    set macro_top [expr {max($macro_top, [$box yMax])}]
}
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

set region [odb::dbRegion_create $block trace_gap]
odb::dbBox_create $region [expr {$gap_left + $halo}] [$core yMin] [expr {$gap_right - $halo}] $macro_top
set group [odb::dbGroup_create $region trace_gap]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^u_trace_buffer/(write|read)_data\[} [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr members
    }
}
if {$members != 512} {
    error "trace region: $members write and read data registers, not 512"
}
puts [format "trace region: %d registers in %.2f to %.2f um, up to %.2f um" $members \
    [expr {double($gap_left + $halo) / $dbu}] [expr {double($gap_right - $halo) / $dbu}] [expr {double($macro_top) / $dbu}]]
