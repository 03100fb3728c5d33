# ECO 1 as a metal-only revision of the base. The change, mapped alone onto the spare kinds against the
# times at its taps, takes spares near the logic that it joins: no cell is added, moved or resized.
# A first session writes that time budget; a second rewires the spares and writes the patched DEF with
# the touched nets unrouted, which flow/metal_route.tcl routes with every other wire held.

# The budget reads the base's constraints whole, whose loads on the taps stand in for the change's
# gates and wires; the rewired revision is timed with its own (eco_start_constraints).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/eco_graft.tcl
if {$::env(ECO_METAL_STEP) eq "budget"} {
    load_design eco_start.odb eco_start.sdc
} else {
    load_design eco_start.odb [eco_start_constraints eco_start.sdc]
}
source $::env(PROJECT_DIR)/flow/eco1_nets.tcl
foreach {corner file} [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)] {
    read_spef -corner $corner $file
}

# Sign-off's terms, as in the all-layer revision
source $::env(PROJECT_DIR)/constraints/tcu_reserve.tcl
eco1_signoff_terms

if {$::env(ECO_METAL_STEP) eq "budget"} {
    source $::env(PROJECT_DIR)/flow/eco_budget.tcl
    source $::env(ECO_GRAFT)
    eco_budget $eco_cells $eco_ports replaced_net [get_property [get_clocks core_clk] period] $::env(ECO_BUDGET)
    eco_report_endpoints [eco1_registers] $::env(REPORTS_DIR)/eco_before.rpt
} else {
    # Spares in place of new cells
    source $::env(PROJECT_DIR)/flow/eco_spares.tcl
    source $::env(ECO_GRAFT)
    eco_graft $eco_cells $eco_ports replaced_net
    eco_spares_finish $::env(REPORTS_DIR)/spares_taken.rpt

    # The touched nets lose their wires, and the router takes them in the scratch session.
    set block [ord::get_db_block]
    set changed [open $::env(ECO_CHANGED_NETS) w]
    foreach name $::eco_touched_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco1_metal: no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        # A tie whose every spare was taken keeps its output pin alone, and needs no wire.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            puts $changed [$net getName]
        }
    }
    close $changed
    write_def $::env(ECO_PATCHED_DEF)
}
