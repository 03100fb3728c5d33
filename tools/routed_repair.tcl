# laypnr hook after detailed routing: setup and hold are repaired on extracted parasitics at both
# corners, and the changed nets are routed again.
# Global routing runs without repair, so that the repair cells do not crowd a finished global
# route; the clock tree's delays there also came out up to 30 ps longer than extracted.
# Hold is padded to the margin alone (-hold_missed_only). Left to itself, the repair keeps up to
# about 20 ps more in hand at FF where the launching and capturing clock pins part early in the
# tree, against later changes to the tree, and none follow this step. Every ret_* budget counts
# from one register on another branch, so all retirement inputs were padded so (run 015).
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args {-hold_missed_only}

# Hold on OpenRCX parasitics (RCX_HOLD_REPAIR, flow/config.mk)
# The router's extraction and OpenRCX differ net by net, and hold that met the margin here fell short
# of it on OpenRCX's parasitics (flow/rcx_parasitics.tcl). Ends under the margin there get buffers,
# placed and routed in an incremental round, until none is left or three rounds have run.
proc rcx_hold_repair {margin} {
    source $::env(PROJECT_DIR)/flow/rcx_parasitics.tcl
    source $::env(PLATFORM_DIR)/fastroute.tcl
    source $::env(PROJECT_DIR)/flow/global_route.tcl
    set def $::env(RESULTS_DIR)/5_2_route_rcx.def
    set spef $::env(RESULTS_DIR)/5_2_route_rcx.spef
    for {set round 1} {1} {incr round} {
        write_def $def
        read_rcx_parasitics $def $spef $::env(LOG_DIR)/5_2_route_rcx_$round.log
        set worst [worst_slack -min]
        puts "rcx_hold_repair: round $round, worst hold [format %.1f $worst] ps on OpenRCX parasitics"
        if {$worst >= $margin || $round > 3} break
        global_route -start_incremental
        repair_timing -hold -hold_margin $margin -hold_missed_only
        detailed_placement
        global_route -end_incremental
        detailed_route {*}$::all_args
    }
    if {$worst < $margin} {
        puts "rcx_hold_repair: hold still [format %.1f $worst] ps after three rounds, under the margin of $margin ps"
    }
    file delete $def
}

if {$::env(RCX_HOLD_REPAIR)} {
    rcx_hold_repair $::env(ROUTED_HOLD_MARGIN)
}
