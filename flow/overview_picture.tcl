# Overview picture of a DEF of tcu: macro rows, logic strip and pin groups, without routing
source flow/picture_load.tcl

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2800}]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $micron}]
set die_bottom [expr {[$die yMin] / $micron}]
set die_right [expr {[$die xMax] / $micron}]
set die_top [expr {[$die yMax] / $micron}]

# Span and layers of pins, in microns
proc pin_group {pattern {edge ""}} {
    global block micron
    set xs {}
    set ys {}
    set layers {}
    foreach pin [$block getBTerms] {
        if {![string match $pattern [$pin getName]]} continue
        set box [$pin getBBox]
        if {$edge eq "west" && [$box xMin] > [[$block getDieArea] xMin]} continue
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        foreach shape [$pin getBPins] {
            foreach rectangle [$shape getBoxes] {
                set layer [[$rectangle getTechLayer] getName]
                if {$layer ni $layers} {
                    lappend layers $layer
                }
            }
        }
    }
    list [expr {[tcl::mathfunc::min {*}$xs] / $micron}] [expr {[tcl::mathfunc::min {*}$ys] / $micron}] \
        [expr {[tcl::mathfunc::max {*}$xs] / $micron}] [expr {[tcl::mathfunc::max {*}$ys] / $micron}] \
        [join [lsort $layers] ,]
}
lassign [pin_group ret_*] ret_left - ret_right - ret_layers
lassign [pin_group bp_*] bp_left - bp_right - bp_layers
lassign [pin_group link_*] link_left - link_right - link_layers
lassign [pin_group * west] - west_bottom - west_top west_layers

# Routing hidden, nets kept for pin markers
set options {}
foreach option {
    {{Shape Types/Routing/Segments} false}
    {{Shape Types/Routing/Vias} false}
    {{Misc/Instances/Names} false}
    {{Instances/Physical/Fill cell} false}
    {{Instances/Physical/Welltap} false}
} {
    lappend options -display_option $option
}

proc draw_overview {} {
    global block width options
    global die_left die_bottom die_right die_top
    global ret_left ret_right ret_layers bp_left bp_right link_left link_right link_layers
    global west_bottom west_top west_layers
    # Mirrored macros brighter
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
            gui::highlight_inst [$inst getName] 0
        }
    }
    set size [expr {$width / 100}]
    set north [expr {$die_top + 8}]
    set south [expr {$die_bottom - 9}]
    set west [expr {$die_left - 4}]
    set west_middle [expr {($west_bottom + $west_top) / 2}]
    add_label -position [list [expr {($ret_left + $bp_left) / 2}] $north] -anchor center -color white -size $size \
        "ret_* ($ret_layers)"
    add_label -position [list [expr {($bp_right + $ret_right) / 2}] $north] -anchor center -color white -size $size \
        "ret_* ($ret_layers)"
    add_label -position [list [expr {($bp_left + $bp_right) / 2}] $north] -anchor center -color yellow -size $size \
        "bp_*"
    add_label -position [list [expr {($link_left + $link_right) / 2}] $south] -anchor center -color white -size $size \
        "link_* ($link_layers)"
    add_label -position [list $west [expr {$west_middle + 5}]] -anchor "right center" -color white -size $size \
        "clocks, resets,"
    add_label -position [list $west [expr {$west_middle - 5}]] -anchor "right center" -color white -size $size \
        "scan ($west_layers)"
    save_image -width $width -area [list [expr {$die_left - 64}] [expr {$die_bottom - 16}] \
        [expr {$die_right + 12}] [expr {$die_top + 16}]] {*}$options $::env(IMAGE)
}

# Labels and highlights need the GUI
gui::show draw_overview false
