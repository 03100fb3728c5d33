# Abstract and netlists of the routed tcu for the neighbours

read_db $::env(DATABASE)

# Every layer that the block uses is blocked over the whole die; the pins and the M9 supply straps
# stay open to the neighbours.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)

# Netlists with and without the physical cells (fillers, decaps and taps)
write_verilog $::env(PHYSICAL_NETLIST)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)
