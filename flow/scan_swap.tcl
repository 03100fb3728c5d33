# Scan flops in place of the plain ones, after the floorplan and before any placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ASAP7 has no swap between masters of different pins, so each flop is rebuilt under its own name
# with the scan twin of its edge, size and threshold. SI stays open until the chains are stitched.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} continue
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge size vt]} {
        lappend left "[$inst getName] ([$master getName])"
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }

    # The taps of the late changes are dont-touch nets; a flop on one is rebuilt all the same.
    set held {}
    foreach {pin net} $connections {
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    foreach net $held {
        $net setDoNotTouch 1
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $left]} {
    error "scan swap: [llength $left] registers have no scan twin, such as [lrange $left 0 4]"
}
puts "Scan swap: $swapped flops replaced by scan flops"
