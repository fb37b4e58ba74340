set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc flop_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Column by column, alternately up and down, so that neighbours in the order are neighbours on the die.
proc snake_order {insts column_width} {
    set keyed {}
    foreach inst $insts {
        lassign [flop_location $inst] x y
        set column [expr {int($x / $column_width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set ring_cells {}
foreach cell [all_registers -clock ring_clk -cells] {
    dict set ring_cells [[sta::sta_to_db_inst $cell] getName] 1
}
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $ring_cells [$inst getName]]} {
        lappend ring_flops $inst
    } else {
        lappend core_flops $inst
    }
}
set flop_count [expr {[llength $ring_flops] + [llength $core_flops]}]
set chain_length [expr {int(ceil($flop_count / double($scan_chain_count)))}]
if {[llength $ring_flops] > $chain_length} {
    error "scan: [llength $ring_flops] ring flops do not fit one chain of $chain_length"
}

# A synchronizer's first stage takes its D from a reset pin or from a flop of the other domain, through buffers at most.
proc first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::asynchronous_inputs} { return 1 }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq ""} { return 0 }
        if {[dict exists $domain_of [$source getName]]} {
            return [expr {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]}]
        }
        set inputs {}
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
        }
        if {[llength $inputs] != 1} { return 0 }
        set net [lindex $inputs 0]
    }
    return 0
}

set domain_of {}
foreach inst $ring_flops { dict set domain_of [$inst getName] ring }
foreach inst $core_flops { dict set domain_of [$inst getName] core }

# The ring flops lead chain 0, and its ring tree hands over to the core tree through a lockup latch.
set column_width [expr {20 * $dbu}]
set order [concat [snake_order $ring_flops $column_width] [snake_order $core_flops $column_width]]

set report [open $build_dir/scan_chains.rpt w]
puts $report [format "%-6s %6s %6s  %-40s %-40s" chain flops hops first last]
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {($chain * $flop_count) / $scan_chain_count}]
    set last [expr {(($chain + 1) * $flop_count) / $scan_chain_count - 1}]
    set members [lrange $order $first $last]

    if {[first_stage [lindex $members end] $domain_of]} {
        for {set j [expr {[llength $members] - 2}]} {$j >= 0} {incr j -1} {
            if {![first_stage [lindex $members $j] $domain_of]} break
        }
        if {$j < 0} { error "scan: chain $chain holds only synchronizer first stages" }
        set members [concat [lreplace $members $j $j] [list [lindex $members $j]]]
    }

    set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
    set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in_port connect $net
    }

    set hops 0
    set previous ""
    foreach inst $members {
        if {$previous ne "" && [dict get $domain_of [$previous getName]] ne [dict get $domain_of [$inst getName]]} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] scan_lockup_$lockups]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block scan_lockup_${lockups}_q]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[flop_location $previous]
            $latch setPlacementStatus PLACED
            incr lockups
            incr hops
        }
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_[$inst getName]_qn]
            [$inst findITerm QN] connect $net
        }
        set previous $inst
    }

    # The scan output port leaves its tie-off and takes the last flop through an AND with test_mode. The last
    # flop may have no reset, so without the gate scan_out would be unknown in functional mode after reset.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
    set net [odb::dbNet_create $block scan_out_gate_${chain}_y]
    [$gate findITerm Y] connect $net
    $gate setLocation {*}[flop_location [lindex $members end]]
    $gate setPlacementStatus PLACED
    set old_net [$scan_out_port getNet]
    $scan_out_port connect $net
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1} {
        set drivers [$old_net getITerms]
        odb::dbNet_destroy $old_net
        set old_net NULL
        if {[llength $drivers]} {
            set driver [[lindex $drivers 0] getInst]
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
            if {[llength $inputs] == 1} { set old_net [lindex $inputs 0] }
        }
    }

    puts $report [format "%-6d %6d %6d  %-40s %-40s" $chain [llength $members] $hops \
                      [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts "scan: $flop_count flops in $scan_chain_count chains of $chain_length at most, [llength $ring_flops] ring flops, $lockups lockup latches"
