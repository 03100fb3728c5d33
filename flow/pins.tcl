# Pins of tcu: retirement group and breakpoint on the north edge, debug link at the south centre,
# clocks, resets and scan on the west edge above the macro rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set centre [expr {($core_left + $core_right) / 2}]

# Places a row of pins at an even pitch; each goes onto the nearest free track at the die edge.
proc place_pin_row {pins layer axis first pitch edge} {
    set position $first
    foreach pin $pins {
        if {$axis eq "x"} {
            set location [list $position $edge]
        } else {
            set location [list $edge $position]
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# North edge: slots 0-2 west of the breakpoint pins, slots 3-5 east, each slot's valid bit ahead
# of its record in bit order.
set west_slots {}
set east_slots {}
for {set slot 0} {$slot < 6} {incr slot} {
    set slot_pins [concat [list "ret_valid\[$slot\]"] [bits ret_record [expr {64 * $slot}] [expr {64 * $slot + 63}]]]
    if {$slot < 3} {
        lappend west_slots {*}$slot_pins
    } else {
        lappend east_slots {*}$slot_pins
    }
}
set breakpoint_pins [concat [list bp_req] [bits bp_slot 0 2]]
set north_pitch [expr {($core_right - $core_left) / ([llength $west_slots] + [llength $east_slots] + [llength $breakpoint_pins] + 8)}]
set breakpoint_start [expr {$centre - ([llength $breakpoint_pins] - 1) * $north_pitch / 2}]
place_pin_row $breakpoint_pins M5 x $breakpoint_start $north_pitch $die_top
place_pin_row $west_slots M5 x [expr {$breakpoint_start - ([llength $west_slots] + 2) * $north_pitch}] $north_pitch $die_top
place_pin_row $east_slots M5 x [expr {$breakpoint_start + ([llength $breakpoint_pins] + 2) * $north_pitch}] $north_pitch $die_top

# South edge: the debug link, inside the central gap between the macro groups
set link_pins [concat [list link_in_valid] [bits link_in_data 0 31] [list link_in_ready link_out_valid] \
    [bits link_out_data 0 31] [list link_out_ready]]
set link_pitch 0.48
set link_start [expr {$centre - ([llength $link_pins] - 1) * $link_pitch / 2}]
place_pin_row $link_pins M5 x $link_start $link_pitch 0

# West edge above the macro rows: scan inputs, clocks and resets, scan outputs, from the top down
set west_pins [concat [bits scan_in 0 23] [list core_clk core_rst_n test_mode scan_en dbg_rst_n dbg_clk] \
    [bits scan_out 0 23]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_master [$inst getMaster]
    }
}
set macro_top [expr {$core_bottom + $::env(TCU_MACRO_ROWS) * double([$macro_master getHeight]) / $dbu}]
set strip_bottom [expr {$macro_top + $::env(MACRO_ROWS_HALO_Y)}]
set west_pitch [expr {($core_top - $strip_bottom) / ([llength $west_pins] + 1)}]
place_pin_row $west_pins M4 y [expr {$core_top - $west_pitch}] [expr {-$west_pitch}] 0
