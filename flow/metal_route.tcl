# Metal-only routing of the changed nets of a patched DEF, every other wire held as it is.
# The router, run on a routed database, also moves neighbouring wires and clock trunks, whatever their
# wire type, and fixed wires stall it. So every other net with wiring becomes a special net here, its
# shapes special wires, and the router sees only the changed nets. The result is a scratch DEF, from
# which scripts/splice_def takes the changed nets' wiring.

set def_in $::env(DEF_IN)
set def_out $::env(DEF_OUT)
set bottom_layer $::env(ROUTE_BOTTOM_LAYER)
set top_layer $::env(ROUTE_TOP_LAYER)

# Platform and layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $def_in
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Changed nets
set changed [dict create]
set channel [open $::env(CHANGED_NETS)]
foreach name [split [read $channel] "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal_route: $name of $::env(CHANGED_NETS) is not a net of $def_in"
    }
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
        error "metal_route: changed net $name carries wiring in $def_in"
    }
    dict set changed $name $net
}
close $channel
if {[dict size $changed] == 0} {
    error "metal_route: $::env(CHANGED_NETS) lists no net"
}

# Patches
# The Tcl interface can't decode a wire's rectangles (dbWireDecoder getRect wants pointers and
# dbWire getShape aborts), so the patches come from the DEF's text, and a line with a RECT that
# this doesn't read stops the run.
set patches [dict create]
set channel [open $def_in]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {!$in_nets} {
        set in_nets [string match "NETS *" $line]
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} continue
    if {[string first " RECT " $line] < 0} continue
    if {![regexp {^\s*(?:\+ ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)\s*;?\s*$} \
              $line -> layer x y left bottom right top]} {
        error "metal_route: can't read the patch of $name in line: $line"
    }
    dict lappend patches $name [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
}
close $channel

# Held nets
# A net with a nondefault rule keeps its spacing through wider special wires on the routing layers:
# special wires carry no rule, and the router would keep only the layer's own spacing to them.
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

proc ndr_margin {net layer} {
    global bottom_level top_level
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$layer getType] ne "ROUTING"} {
        return 0
    }
    if {[$layer getRoutingLevel] < $bottom_level || [$layer getRoutingLevel] > $top_level} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

# A net's wiring as it is stored: {wire LAYER X1 Y1 X2 Y2} for a segment, {via VIA X Y BOXES} for a via
# at its origin, with BOXES the via's {LAYER X1 Y1 X2 Y2} there. Layers and vias are database objects.
proc wire_shapes {net} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            if {![$shape isVia]} {
                lappend shapes [list wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_box [$via getBBox]
            set x [expr {[$box xMin] - [$via_box xMin]}]
            set y [expr {[$box yMin] - [$via_box yMin]}]
            set boxes {}
            foreach via_layer_box [$via getBoxes] {
                lappend boxes [list [$via_layer_box getTechLayer] [expr {$x + [$via_layer_box xMin]}] \
                    [expr {$y + [$via_layer_box yMin]}] [expr {$x + [$via_layer_box xMax]}] [expr {$y + [$via_layer_box yMax]}]]
            }
            lappend shapes [list via $via $x $y $boxes]
        }
    }
    return $shapes
}

proc hold_net {net patches} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "wire"} {
            lassign $shape -> layer x1 y1 x2 y2
            set margin [ndr_margin $net $layer]
            odb::dbSBox_create $swire $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                [expr {$x2 + $margin}] [expr {$y2 + $margin}] NONE
            continue
        }
        lassign $shape -> via x y boxes
        odb::dbSBox_create $swire $via $x $y NONE
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            set margin [ndr_margin $net $layer]
            if {$margin == 0} continue
            odb::dbSBox_create $swire $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                [expr {$x2 + $margin}] [expr {$y2 + $margin}] NONE
        }
    }
    if {[dict exists $patches [$net getName]]} {
        foreach patch [dict get $patches [$net getName]] {
            lassign $patch layer_name x1 y1 x2 y2
            odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

set held 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
        hold_net $net $patches
        incr held
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
    $net setSpecial
}
if {[llength $unrouted] > 0} {
    error "metal_route: [llength $unrouted] nets of $def_in are neither routed nor listed: [lrange $unrouted 0 9]"
}
puts "metal_route: $held nets held as special wiring, [dict size $changed] changed nets to route on $bottom_layer to $top_layer"

# Routing of the changed nets
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $bottom_layer-$top_layer
global_route -allow_congestion -verbose
set drc_report [file rootname $def_out]_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Violations
# The router's count may take in markers between held shapes alone, which the sign-off of the spliced
# layout judges; a marker on a changed net fails here.
set changed_names [dict create]
foreach name [dict keys $changed] {
    dict set changed_names [string map {\\ {}} $name] 1
}
set markers 0
set changed_markers {}
set channel [open $drc_report]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
        set type [string trim [string range $line 15 end]]
        continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $changed_names [string map {\\ {}} $name]]} {
            lappend changed_markers "$type on $name"
            break
        }
    }
}
close $channel
puts "metal_route: the router counts [detailed_route_num_drvs] violations, $markers markers in $drc_report,\
    [llength $changed_markers] on changed nets"
if {$markers != [detailed_route_num_drvs]} {
    error "metal_route: $drc_report holds $markers markers, the router counted [detailed_route_num_drvs]"
}
if {[llength $changed_markers] > 0} {
    write_def [file rootname $def_out]_failed.def
    error "metal_route: the router left [llength $changed_markers] violations on changed nets: [lrange $changed_markers 0 9]"
}

# Connection of every pin
# Each changed net's wires, vias and pins are joined where they touch on a layer; one group must hold them all.
proc net_shapes {net} {
    set shapes {}
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "wire"} {
            lassign $shape -> layer x1 y1 x2 y2
            lappend shapes [list [list [$layer getName] $x1 $y1 $x2 $y2]]
            continue
        }
        set rects {}
        foreach box [lindex $shape 4] {
            lassign $box layer x1 y1 x2 y2
            lappend rects [list [$layer getName] $x1 $y1 $x2 $y2]
        }
        lappend shapes $rects
    }
    return $shapes
}

proc pin_shapes {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        set rects {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach pin_box [$mpin getGeometry] {
                set rect [odb::new_Rect [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
                $transform apply $rect
                lappend rects [list [[$pin_box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $rects]
    }
    foreach bterm [$net getBTerms] {
        set rects {}
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                lappend rects [list [[$pin_box getTechLayer] getName] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
            }
        }
        lappend pins [list [$bterm getName] $rects]
    }
    return $pins
}

proc touching {shape other} {
    foreach rect $shape {
        lassign $rect layer x1 y1 x2 y2
        foreach rect2 $other {
            lassign $rect2 layer2 u1 v1 u2 v2
            if {$layer eq $layer2 && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
                return 1
            }
        }
    }
    return 0
}

proc unconnected_pins {net} {
    set nodes [net_shapes $net]
    set names [lrepeat [llength $nodes] ""]
    foreach pin [pin_shapes $net] {
        lappend nodes [lindex $pin 1]
        lappend names [lindex $pin 0]
    }
    set reached [lrepeat [llength $nodes] 0]
    lset reached end 1
    set queue [list [expr {[llength $nodes] - 1}]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue index]
        for {set other 0} {$other < [llength $nodes]} {incr other} {
            if {[lindex $reached $other] || ![touching [lindex $nodes $index] [lindex $nodes $other]]} continue
            lset reached $other 1
            lappend queue $other
        }
    }
    set missing {}
    foreach name $names seen $reached {
        if {$name ne "" && !$seen} {
            lappend missing $name
        }
    }
    return $missing
}

set failed {}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
        lappend failed "$name (no wiring)"
        continue
    }
    set missing [unconnected_pins $net]
    if {[llength $missing] > 0} {
        lappend failed "$name (pins not reached: $missing)"
    }
}
if {[llength $failed] > 0} {
    error "metal_route: [llength $failed] changed nets are not routed to every pin: [join $failed {, }]"
}
puts "metal_route: [dict size $changed] changed nets routed to every pin"

write_def $def_out
