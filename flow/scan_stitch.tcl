# Scan chains of tcu, stitched by location after a first global placement

set block [ord::get_db_block]

# With every pin fixed the flow skips its first placement, so the flops get their places here.
global_placement -density [place_density_with_lb_addon]

# Chains 0 to 21 shift on core_clk and chains 22 and 23 on dbg_clk, as the constraints time them.
set chain_ports {}
for {set chain 0} {$chain < 22} {incr chain} {
    dict lappend chain_ports core_clk $chain
}
dict lappend chain_ports dbg_clk 22 23
set max_length 800

# A synchronizer's first stage is followed by its second in the chain, so that it feeds nothing
# else and no chain ends on it.
set first_stage_pattern {*/stage_0*}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach input {CLK A} {
                set pin [$driver findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    set port [clock_port [$pin getNet]]
                    break
                }
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

# Scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match SDFL* [[$inst getMaster] getName]]} {
        error "scan stitch: falling-edge flop [$inst getName] would need a lockup latch"
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_ports $port]} {
        error "scan stitch: [$inst getName] is clocked from '$port', which has no chains"
    }
    dict lappend flops $port $inst
}

# Location order: each domain is cut into vertical stripes of equal count, one per chain, and each
# stripe is walked in 10 um bands, alternating direction.
proc location_order {insts} {
    set band_height [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set stripes {}
dict for {port insts} $flops {
    set chains [dict get $chain_ports $port]
    set by_x [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]]
    set count [llength $by_x]
    set per_chain [expr {($count + [llength $chains] - 1) / [llength $chains]}]
    set position 0
    foreach chain $chains {
        set stripe [lmap entry [lrange $by_x $position [expr {$position + $per_chain - 1}]] {lindex $entry 1}]
        set position [expr {$position + $per_chain}]
        dict set stripes $chain [location_order $stripe]
        set port_of_chain($chain) $port
    }
}

# Second stages move next to their first stages, possibly from a neighbouring stripe.
set first_stages {}
dict for {chain order} $stripes {
    foreach inst $order {
        if {[string match $first_stage_pattern [$inst getName]]} {
            lappend first_stages $inst
        }
    }
}
foreach first $first_stages {
    set second_name [string map {stage_0 stage_1} [$first getName]]
    set second [$block findInst $second_name]
    if {$second eq "NULL"} {
        error "scan stitch: no second stage $second_name"
    }
    dict for {chain order} $stripes {
        set at [lsearch -exact $order $second]
        if {$at >= 0} {
            dict set stripes $chain [lreplace $order $at $at]
        }
    }
    dict for {chain order} $stripes {
        set at [lsearch -exact $order $first]
        if {$at >= 0} {
            dict set stripes $chain [linsert $order [expr {$at + 1}] $second]
        }
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]

# Stitching: scan_in to the first SI, each QN to the next SI, the last QN to scan_out. SDFH has
# only QN, so the data inverts at every flop.
dict for {chain order} $stripes {
    if {[llength $order] > $max_length} {
        error "scan stitch: chain $chain holds [llength $order] flops, over $max_length"
    }
    if {[string match $first_stage_pattern [[lindex $order end] getName]]} {
        error "scan stitch: chain $chain ends on a synchronizer's first stage"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]/QN"]
            [$inst findITerm QN] connect $net
        }
    }

    # The RTL ties scan_out low; the tie cell goes and the port joins the last flop's output.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        $scan_out disconnect
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $scan_out connect $net

    puts $report [format "chain %2d  %-8s %4d flops  %s ... %s" $chain $port_of_chain($chain) [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $order_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [join [lmap inst $order {$inst getName}]]"
}
close $report
close $order_file
