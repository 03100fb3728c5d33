# Trace buffer macros in rows of facing pairs along the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set rows $::env(TCU_MACRO_ROWS)
set banks 8
set slices [expr {[llength $macros] / $banks}]
if {$slices < 1 || [llength $macros] != $banks * $slices || $banks % (2 * $rows) != 0} {
    error "macros: found [llength $macros] macros, not a whole number of slices of $banks banks in $rows rows"
}

set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width + $::env(MACRO_CHANNEL)}]
set channels [expr {$banks / (2 * $rows)}]
set pairs [expr {$slices * $channels}]

# Pairs stand in order from the west edge, and the second half from the east edge inward, so the
# central gap lies between the halves. Pair P holds slice P / channels of every bank of its channel:
# with 256x64 macros, slice S of every bank forms a group of two channels, banks 0-3 in channel 0 and
# banks 4-7 in channel 1, and the lower row of a channel holds the even pair of its banks; with one
# macro per bank, banks 2c and 2c+1 form channel c. The west macro of a pair is mirrored, so both
# face the channel. An upper row stands MACRO_ROW_GAP above the lower one. With the rows abutted,
# the wire to an upper macro's lowest pin (rd_out[0], 48 nm above its edge) broke the M4 spacing to
# the lower macro's obstruction.
set placed {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]\.g_slice\\?\[([0-9]+)\\?\]} $name -> bank slice]} {
        if {$slices != 1 || ![regexp {g_bank\\?\[([0-9]+)\\?\]\.u_sram} $name -> bank]} {
            error "macros: no bank and slice in the name $name"
        }
        set slice 0
    }
    if {[dict exists $placed $bank,$slice]} {
        error "macros: bank $bank slice $slice appears twice"
    }
    dict set placed $bank,$slice $name
    set pair [expr {$slice * $channels + $bank / (2 * $rows)}]
    if {2 * $pair < $pairs} {
        set pair_x [expr {$core_left + $pair * $pair_width}]
    } else {
        set pair_x [expr {$core_right - ($pairs - $pair) * $pair_width}]
    }
    set row [expr {($bank % (2 * $rows)) / 2}]
    set side [expr {$bank % 2}]
    set x [expr {$pair_x + $side * ($macro_width + $::env(MACRO_CHANNEL))}]
    set y [expr {$core_bottom + $row * ($macro_height + $::env(MACRO_ROW_GAP))}]
    set orientation [expr {$side == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

if {$::env(TCU_TRACE_REGION)} {
    source $::env(PROJECT_DIR)/flow/trace_region.tcl
}
