# gatesyn script for a changed module alone, mapped onto the kinds of the base's spare cells for a
# metal-only ECO (function and drive, any threshold), against the times that its ports meet in the base
# Arguments: netlist, report folder, module, port budget SDC, then the RTL files in order.

set netlist [lindex $argv 0]
set report_dir [lindex $argv 1]
set module [lindex $argv 2]
set budget [lindex $argv 3]
set rtl_files [lrange $argv 4 end]

set_thread_count 8

source tools/synth_libraries.tcl

# Only the spare kinds, in SLVT as the clusters at the taps hold them
set dont_use {}
foreach cell [get_lib_cells */*_ASAP7*] {
    set name [get_name $cell]
    regsub {_ASAP7_75t_\w+$} $name {} kind
    if {$kind ni $::env(SPARE_KINDS) || ![string match *_SL $name]} {
        lappend dont_use $name
    }
}
set_dont_use $dont_use
set_flatten_separator /

read_rtl -top $module {*}$rtl_files
read_sdc $budget
synthesize

file mkdir $report_dir
report_results > $report_dir/results.rpt
report_cell_usage > $report_dir/cells.rpt
report_checks -path_count 20 > $report_dir/paths.rpt
write_netlist $netlist
