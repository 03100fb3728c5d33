# Trace buffer macros in two rows of facing pairs along the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 32} {
    error "macros: found [llength $macros] fakeram_256x64 instances, expected 32"
}

set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width + $::env(MACRO_CHANNEL)}]
set group_width [expr {2 * $pair_width}]

# Slice S of every bank forms one group; slices 0 and 1 stand west of the centre, 2 and 3 east.
# In a group, channel 0 holds banks 0-3 and channel 1 banks 4-7; the lower row of a channel
# holds the even pair of its banks. The west macro of a pair is mirrored, so both face the channel.
# The upper row stands MACRO_ROW_GAP above the lower one. With the rows abutted, the wire to an
# upper macro's lowest pin (rd_out[0], 48 nm above its edge) broke the M4 spacing to the lower
# macro's obstruction.
set placed {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]\.g_slice\\?\[([0-9]+)\\?\]} $name -> bank slice]} {
        error "macros: no bank and slice in the name $name"
    }
    if {[dict exists $placed $bank,$slice]} {
        error "macros: bank $bank slice $slice appears twice"
    }
    dict set placed $bank,$slice $name
    if {$slice < 2} {
        set group_x [expr {$core_left + $slice * $group_width}]
    } else {
        set group_x [expr {$core_right - (4 - $slice) * $group_width}]
    }
    set channel [expr {$bank / 4}]
    set row [expr {($bank % 4) / 2}]
    set side [expr {$bank % 2}]
    set x [expr {$group_x + $channel * $pair_width + $side * ($macro_width + $::env(MACRO_CHANNEL))}]
    set y [expr {$core_bottom + $row * ($macro_height + $::env(MACRO_ROW_GAP))}]
    set orientation [expr {$side == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}
