# Slack at the trace SRAMs' pins of a routed layout on the sign-off command's parasitics. Run by
# OpenSTA from the project's root; LIBS, NETLIST, SPEF, CHECK (max or min) and OUT come from the environment.

proc fail {message} {
    puts "macro-pins: FAIL, $message"
    exit 1
}

set check $::env(CHECK)
if {$check ni {max min}} {
    fail "CHECK is max or min, not $check"
}
set kind [expr {$check eq "max" ? "setup" : "hold"}]

# Corner of the standard-cell libraries; the SRAM's own library has none in its name.
set corners [lsort -unique [lmap library $::env(LIBS) {
    if {![regexp {_(SS|TT|FF)_} [file tail $library] -> corner]} continue
    set corner
}]]
if {[llength $corners] != 1} {
    fail "the libraries are of corners '$corners', not of one"
}

source scripts/sta_routed.tcl

# Macros
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
if {![llength $macros]} {
    fail "no SRAM macro (fakeram*) in $::env(NETLIST)"
}
set masters [lsort -unique [lmap macro $macros {get_property $macro ref_name}]]
foreach macro $macros {
    if {[get_lib_cells -quiet -of_objects $macro] in {"" NULL}} {
        fail "[get_full_name $macro] ([get_property $macro ref_name]) has no library cell"
    }
}

# Slack of each pin: {slack pin}, or the pin's name alone where nothing is timed
proc pin_slacks {pins check} {
    set timed {}
    set untimed {}
    foreach pin $pins {
        set slack [get_property $pin slack_$check]
        if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend untimed [get_full_name $pin]
        } else {
            lappend timed [list $slack [get_full_name $pin]]
        }
    }
    return [list [lsort -real -index 0 $timed] $untimed]
}

# Input pins but the clock
# An input that no check reaches fails the report, since that macro would go unjudged.
set inputs [lmap pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    set pin
}]
if {![llength $inputs]} {
    fail "no input pin but clk on the macros"
}
lassign [pin_slacks $inputs $check] input_slacks untimed
if {![llength $input_slacks]} {
    fail "no $kind check at the macros' input pins"
}
if {[llength $untimed]} {
    fail "[llength $untimed] macro input pins without a $kind check, the first [lindex $untimed 0]"
}

# Output pins
# A read data bit that drives nothing starts no path, so only the count of those timed is asked for.
if {$check eq "max"} {
    set outputs [get_pins -of_objects $macros -filter "direction == output"]
    lassign [pin_slacks $outputs max] output_slacks unused
    if {![llength $output_slacks]} {
        fail "no setup path from the macros' output pins"
    }
}

# Report
set report [open $::env(OUT).tmp w]
puts $report "macros: [llength $macros] of $masters, libraries at $corners"
lassign [lindex $input_slacks 0] worst pin
puts $report [format "%s at the input pins: %d checks, worst %.1f ps at %s" $kind [llength $input_slacks] $worst $pin]
set summary [format "%d %s checks at the input pins, worst %.1f ps" [llength $input_slacks] $kind $worst]
if {$check eq "max"} {
    lassign [lindex $output_slacks 0] worst pin
    puts $report [format "setup from the output pins: %d of %d pins timed, worst %.1f ps at %s" \
        [llength $output_slacks] [llength $outputs] $worst $pin]
    append summary [format "; setup from %d output pins, worst %.1f ps" [llength $output_slacks] $worst]
}

# Worst slack of each macro
proc worst_by_macro {slacks} {
    set worst [dict create]
    foreach row $slacks {
        set macro [regsub {/[^/]+$} [lindex $row 1] {}]
        if {![dict exists $worst $macro]} {
            dict set worst $macro [lindex $row 0]
        }
    }
    return $worst
}
puts $report ""
puts $report [format "%-50s %8s %8s" macro inputs outputs]
set input_worst [worst_by_macro $input_slacks]
set output_worst [dict create]
if {$check eq "max"} {
    set output_worst [worst_by_macro $output_slacks]
}
foreach macro $macros {
    set name [get_full_name $macro]
    set output -
    if {[dict exists $output_worst $name]} {
        set output [format %.1f [dict get $output_worst $name]]
    }
    puts $report [format "%-50s %8.1f %8s" $name [dict get $input_worst $name] $output]
}
close $report

# Worst paths, for the log
report_checks -path_delay $check -to $inputs -group_path_count 1 -digits 1
if {$check eq "max"} {
    report_checks -path_delay max -through $outputs -group_path_count 1 -digits 1
}
file rename -force $::env(OUT).tmp $::env(OUT)
puts "macro-pins: [llength $macros] macros at $corners, $summary"
exit 0
