# Setup repair of the placed design, before detailed placement
# The tree stage repairs again with the clocks built; repairing here as well lets placed timing show
# what the tree starts from, and gives the clock tree and the router a design that is nearly closed.
# Each input port drives one buffer or inverter and nothing else, and keeps it from here on. The timing-driven
# placement once took the buffer of dbg_rst_n apart and left the reset bypass on the port itself,
# where the sign-off command wants a buffer.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|INV|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] _} [get_full_name $port]]
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
    set buffered [odb::dbNet_create $block port_buffered_$name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "place repair: [get_full_name $port] buffered again for [llength $loads] pins"
}
global_connect
set_dont_touch [get_nets -of_objects [all_inputs -no_clocks]]

repair_timing -setup -setup_margin 0 -repair_tns 100
