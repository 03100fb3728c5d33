# Rows around the macros, end caps and taps

# Row pieces under 14 um beside a macro would get no tap, so none are kept.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width 14

# Pin channels
# Each pair's channel takes the macros' pins and the SRAM input buffers. A partial blockage keeps
# the placer from filling it with other logic, which would leave no tracks at the channel mouth.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend macros $inst
    }
}
foreach west $macros {
    if {[$west getOrient] ne "MY"} continue
    set west_box [$west getBBox]
    foreach east $macros {
        set east_box [$east getBBox]
        if {[$east getOrient] eq "R0" && [$east_box yMin] == [$west_box yMin] && [$east_box xMin] > [$west_box xMax]
                && [$east_box xMin] - [$west_box xMax] < [$west_box getDX]} {
            set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
            $blockage setMaxDensity $::env(MACRO_CHANNEL_DENSITY)
        }
    }
}
