# Picture of a DEF of tcu, with the supply wiring left out so the cells and macros show
source flow/picture_load.tcl
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}] $::env(IMAGE)
