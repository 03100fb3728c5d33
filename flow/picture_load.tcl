# A DEF of tcu with the kit views, its supply wiring and supply pins left out so the cells and macros show

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach pin [$net getBTerms] {
        odb::dbBTerm_destroy $pin
    }
}
