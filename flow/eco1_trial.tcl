# Trial of the metal-only ECO 1 on the placed base with spares, before the clock tree: the change
# mapped onto the spare kinds takes spares, the design is routed globally, and setup at ECO 1's
# endpoints is timed at the slow corner with ideal clocks and no resizing. A second session grafts the
# all-layer ECO 1, and ECO 2 when its cells are given, as new cells on the same placement, to see that
# they still find sites and, on the derivative, that ECO 1 closes setup there.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PROJECT_DIR)/flow/eco_graft.tcl
set out $::env(TRIAL_OUT)
file mkdir $out

# Placed timing without the change, on sign-off's terms
source $::env(PROJECT_DIR)/constraints/tcu_reserve.tcl
eco1_signoff_terms

proc eco1_slacks {file} {
    set pins [get_pins -of_objects [eco1_registers] -filter "lib_pin_name == D"]
    set rows [lsort -real -index 0 [lmap pin $pins {list [get_property $pin slack_max] [get_full_name $pin]}]]
    set channel [open $file w]
    foreach row $rows {
        puts $channel [format "%9.1f %s" {*}$row]
    }
    close $channel
    return [lindex $rows 0 0]
}

proc route_and_time {stem} {
    global out
    # With TRIAL_REPAIR, setup is repaired first as after the clock tree, on sign-off's terms and
    # ideal clocks, so that the trial shows whether the change can close where it was placed.
    if {[info exists ::env(TRIAL_REPAIR)] && $::env(TRIAL_REPAIR)} {
        estimate_parasitics -placement
        repair_timing_helper -setup
        detailed_placement
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
    global_route -allow_congestion -critical_nets_percentage 0 -congestion_report_file $out/${stem}_congestion.rpt
    estimate_parasitics -global_routing
    return [eco1_slacks $out/${stem}_eco1_endpoints.txt]
}

if {$::env(TRIAL) eq "base"} {
    set worst [route_and_time base]
    source $::env(PROJECT_DIR)/flow/eco1_nets.tcl
    source $::env(PROJECT_DIR)/flow/eco_budget.tcl
    source $::env(ECO1_GRAFT)
    eco_budget $eco_cells $eco_ports replaced_net 952 $out/budget.sdc
} elseif {$::env(TRIAL) eq "metal"} {
    source $::env(PROJECT_DIR)/flow/eco1_nets.tcl
    source $::env(PROJECT_DIR)/flow/eco_spares.tcl
    source $::env(ECO_GRAFT)
    eco_graft $eco_cells $eco_ports replaced_net
    eco_spares_finish $out/spares_taken.rpt
    set worst [route_and_time metal]
    report_checks -path_delay max -through [get_pins -of_objects [get_cells spare_*]] -group_path_count 5 \
        -fields {fanout cap slew} -digits 1 > $out/metal_paths.rpt
} else {
    set ::eco_start_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_start_cells [$inst getName] 1
    }
    source $::env(PROJECT_DIR)/flow/eco1_nets.tcl
    source $::env(ECO1_GRAFT)
    eco_graft $eco_cells $eco_ports replaced_net
    if {[info exists ::env(ECO2_GRAFT)] && $::env(ECO2_GRAFT) ne ""} {
        source $::env(PROJECT_DIR)/flow/eco2_nets.tcl
        source $::env(ECO2_GRAFT)
        eco_graft $eco_cells $eco_ports replaced_net
    }
    eco_place
    set worst [route_and_time all_layer]
}
set summary [open $out/$::env(TRIAL)_summary.txt w]
puts $summary [format "ECO 1 endpoints, worst setup at slow after global route, ideal clocks: %.1f ps" $worst]
close $summary
