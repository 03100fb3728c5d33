# Placed timing at the slow corner, ideal clocks: summary, worst endpoints, and the endpoints that ECO 1 touches
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# The reserve that the flow's constraints put on the registers that ECO 1 changes comes off, so that
# slack is on sign-off's terms.
source constraints/tcu_reserve.tcl
eco1_signoff_terms

set out $::env(TIMING_OUT)
file mkdir $out

# Summary and worst endpoints
set summary [open $out/summary.txt w]
puts $summary "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -corner slow > $out/endpoints.txt
report_checks -path_delay max -path_group core_clk -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew input_pins} -digits 1 -corner slow > $out/paths.txt

# ECO 1 endpoints: state, capture flags, event terms, counts, distances and events
set eco_pins [get_pins -of_objects [eco1_registers] -filter "lib_pin_name == D"]
set rows [lmap pin $eco_pins { list [get_property $pin slack_max] [get_full_name $pin] }]
set rows [lsort -real -index 0 $rows]
set eco [open $out/eco1_endpoints.txt w]
foreach row $rows { puts $eco [format "%9.1f %s" {*}$row] }
close $eco
puts $summary "eco1_endpoints [llength $rows]"
puts $summary "eco1_worst_ps [format %.1f [lindex $rows 0 0]]"
close $summary
