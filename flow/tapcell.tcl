# Rows around the macros, end caps and taps

# Row pieces under 14 um beside a macro would get no tap, so none are kept.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width 14

# Pin channels
# A partial blockage over each pair's channel keeps the placer from filling it with other logic,
# which would leave no tracks at the channel mouth. The base is built without them: its first test
# for a pair, a channel narrower than a macro, never held for 19 um channels beside 16.7 um macros.
if {$::env(TCU_CHANNEL_BLOCKAGES)} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach west $macros {
        if {[$west getOrient] ne "MY"} continue
        set west_box [$west getBBox]
        foreach east $macros {
            set east_box [$east getBBox]
            set channel [expr {[$east_box xMin] - [$west_box xMax]}]
            if {[$east getOrient] eq "R0" && [$east_box yMin] == [$west_box yMin] && $channel > 0
                    && $channel <= round($::env(MACRO_CHANNEL) * $dbu)} {
                set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
                $blockage setMaxDensity $::env(MACRO_CHANNEL_DENSITY)
            }
        }
    }
}
