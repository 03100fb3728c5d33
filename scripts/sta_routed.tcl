# Routed tcu in OpenSTA under the functional mode's constraints: LIBS, NETLIST and SPEF come from the
# environment.

foreach library $::env(LIBS) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design tcu
read_sdc constraints/tcu_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
