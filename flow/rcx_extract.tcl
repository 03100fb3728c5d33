# OpenRCX parasitics of a routed DEF (RCX_DEF) into a SPEF file (RCX_SPEF)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RCX_DEF)

# Via resistance
# The technology LEF gives the cut layers none, so OpenRCX would join the metal layers with no
# resistance. They take the platform's via values from setRC.tcl, which are in kohm.
set channel [open $::env(SET_RC_TCL)]
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $channel]]
close $channel
if {![llength $vias]} {
    error "rcx_extract: $::env(SET_RC_TCL) gives no via resistance"
}
foreach {-> name kohm} $vias {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "rcx_extract: $::env(SET_RC_TCL) names $name, which the technology lacks"
    }
    $layer setResistance [expr {$kohm * 1e3}]
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
