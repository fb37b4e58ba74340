source flow/settings.tcl
source flow/stage_checks.tcl
source flow/scenes.tcl

set start $::env(ECO_START)
read_db $start.odb
define_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $thread_count
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
# The finish stage fills every row again.
remove_fillers

# START
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [llength [$block getNets]]

global_route -start_incremental

# PATCH
# The edit list comes from the comparison of the two synthesized netlists. Names of new registers are those of the
# new synthesis. Every net whose pins change is kept for routing, and every net that loses a load is kept for the sweep.
set touched {}
set released {}
set new_cells {}
set scan_cells {}
set clock_hookups {}

proc db_name {name} {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    return $inst
}

proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc patch_cell {name master args} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell [db_name $name]]
    if {$inst eq "NULL"} { error "eco: can't create $name" }
    lappend ::new_cells $inst
    if {"scan" in $args} { lappend ::scan_cells $inst }
}

# The net on a pin, made when the pin drives none yet.
proc pin_net {inst_name pin} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] eco_net_[llength $::new_cells]_[$inst getId]_$pin]
        $iterm connect $net
    }
    return $net
}

proc source_net {source} {
    lassign $source kind name pin
    switch $kind {
        pin { return [pin_net $name $pin] }
        port {
            set bterm [[ord::get_db_block] findBTerm [db_name $name]]
            if {$bterm eq "NULL"} { error "eco: no port $name" }
            return [$bterm getNet]
        }
        default { error "eco: unknown source $source" }
    }
}

proc patch_connect {inst_name pin source} {
    set net [source_net $source]
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    $iterm connect $net
    touch $net
}

proc patch_reconnect {inst_name pin source} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend ::released [$old getName]
    }
    patch_connect $inst_name $pin $source
}

proc patch_clock {inst_name pin source} {
    lappend ::clock_hookups [find_inst $inst_name] $pin [source_net $source]
}

source $::env(ECO_PATCH)
puts "eco: [llength $new_cells] cells added, [expr {[llength $released]}] pins moved to new logic"

# SWEEP
# Logic whose output now drives nothing is removed, back to the registers. Registers, clock gates, macros and cells
# with a port on their output stay.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    set name [$master getName]
    if {[regexp {^(DFF|SDF|ICG|DLL|DHL|TAPCELL|FILLER|DECAP)} $name]} { return 0 }
    return 1
}

set removed {}
set queue $released
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver eq "" } {
        touch $net
        continue
    }
    if {![is_logic $driver]} continue
    set outputs_used 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set other [$iterm getNet]
            if {[llength [$other getBTerms]] || [llength [$other getITerms]] > 1} { set outputs_used 1 }
        }
    }
    if {$outputs_used} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            touch $input
            lappend queue [$input getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells swept"
set removed_report [open $build_dir/eco_removed.txt w]
puts $removed_report [join [lsort $removed] "\n"]
close $removed_report

# PLACEMENT OF NEW CELLS
# Each new cell starts at the centre of the placed cells that it connects to. Cells that meet only other new cells
# take their place in a later pass.
proc neighbour_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced] || [dict exists $::unplaced [$cell getName]]} continue
            set box [$cell getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set unplaced {}
foreach inst $new_cells { dict set unplaced [$inst getName] 1 }
for {set pass 0} {$pass < 20 && [dict size $unplaced]} {incr pass} {
    foreach inst $new_cells {
        if {![dict exists $unplaced [$inst getName]]} continue
        set centre [neighbour_centre $inst]
        if {![llength $centre]} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict unset unplaced [$inst getName]
    }
}
if {[dict size $unplaced]} {
    error "eco: [dict size $unplaced] new cells meet no placed cell"
}

# CLOCKS OF NEW REGISTERS
# A new register takes the leaf net of its clock's existing tree whose registers lie closest, so the tree is not built
# again and the register's arrival is that of its neighbours.
proc tree_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

proc nearest_sink {net x y} {
    set best ""
    set best_distance ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    list $best $best_distance
}

# The fullest leaf that the tree builder made bounds the load that a leaf may carry after the patch.
proc sink_count {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    return $sinks
}
set fullest_leaf [tcl::mathfunc::max {*}[lmap net [$block getNets] { sink_count $net }]]
puts "eco: the fullest leaf of the tree clocks $fullest_leaf registers"

set stitch_before {}
set leaf_groups {}
foreach {inst pin root} $clock_hookups {
    lassign [$inst getLocation] x y
    set choice ""
    set choice_distance ""
    foreach leaf [tree_leaves $root] {
        lassign [nearest_sink $leaf $x $y] sink distance
        if {$sink eq ""} continue
        if {$choice eq "" || $distance < $choice_distance} {
            set choice $leaf
            set choice_distance $distance
            dict set stitch_before [$inst getName] $sink
        }
    }
    # A register behind a new clock gate takes the gate's output itself.
    if {$choice eq "" && [llength [$root getITerms]] == 1} {
        set choice $root
        set choice_distance 0
    }
    if {$choice eq ""} { error "eco: no tree leaf for [$inst getName] under [$root getName]" }
    dict lappend leaf_groups [$choice getName] [list $inst $pin]
    puts [format "eco: %s clocked from %s, %.1f um from its nearest register" [$inst getName] [$choice getName] \
        [expr {$choice_distance / double($dbu)}]]
}

# A leaf that the new registers would load past the fullest leaf keeps its own registers, and its new ones get leaf
# buffers of their own, each with no more registers than the fullest leaf: copies of the leaf's driver, fed from the
# net that feeds it, so that they arrive with their neighbours. Route-32 hung 71 new registers on a leaf of 58, and
# its clock slew reached 70 ps at TT.
set clock_buffers {}
dict for {leaf_name group} $leaf_groups {
    set leaf [$block findNet $leaf_name]
    set old_sinks [sink_count $leaf]
    set driver [$leaf getFirstOutput]
    set split 0
    if {$old_sinks + [llength $group] > $fullest_leaf} {
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            error "eco: $leaf_name would clock [expr {$old_sinks + [llength $group]}] registers, and its driver is no buffer"
        }
        set split 1
    }
    if {!$split} {
        foreach member $group {
            lassign $member inst pin
            [$inst findITerm $pin] connect $leaf
        }
        touch $leaf
        puts "eco: $leaf_name clocks $old_sinks + [llength $group] registers"
        continue
    }
    set driver_inst [$driver getInst]
    set feed ""
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set feed [$iterm getNet] }
    }
    if {$feed eq ""} { error "eco: the driver of $leaf_name has no input net" }
    touch $feed
    # A group larger than the fullest leaf is cut into equal parts along its longer side.
    set parts [expr {([llength $group] + $fullest_leaf - 1) / $fullest_leaf}]
    set xs [lmap member $group { lindex [[lindex $member 0] getLocation] 0 }]
    set ys [lmap member $group { lindex [[lindex $member 0] getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set group [lsort -command [list apply {{axis a b} {
        set da [lindex [[lindex $a 0] getLocation] $axis]
        set db [lindex [[lindex $b 0] getLocation] $axis]
        expr {$da < $db ? -1 : $da > $db ? 1 : [string compare [[lindex $a 0] getName] [[lindex $b 0] getName]]}
    }} $axis] $group]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * [llength $group] / $parts}]
        set last [expr {($part + 1) * [llength $group] / $parts - 1}]
        set members [lrange $group $first $last]
        set number [llength $clock_buffers]
        set buffer [odb::dbInst_create $block [$driver_inst getMaster] eco_clock_buffer_$number]
        set net [odb::dbNet_create $block eco_clock_net_$number]
        $net setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $feed }
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        set xs {}
        set ys {}
        foreach member $members {
            lassign $member inst pin
            [$inst findITerm $pin] connect $net
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        lappend clock_buffers $buffer
        touch $net
        puts "eco: $leaf_name keeps its $old_sinks registers; [llength $members] of its new ones take\
            eco_clock_buffer_$number ([[$driver_inst getMaster] getName]) from [$feed getName]"
    }
}

# SCAN
# A new register joins the chain of the nearest register on its tree leaf, just ahead of it, and takes that
# register's scan enable net.
foreach inst $scan_cells {
    if {![dict exists $stitch_before [$inst getName]]} { error "eco: [$inst getName] has no neighbour on its tree" }
    set next [dict get $stitch_before [$inst getName]]
    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block scan_[$inst getId]_qn]
        [$inst findITerm QN] connect $output
    }
    [$next findITerm SI] connect $output
    foreach net [list $scan_in $output [[$next findITerm SE] getNet]] { touch $net }
    puts "eco: [$inst getName] stitched ahead of [$next getName]"
}
global_connect

# LEGAL PLACEMENT
# Start cells are locked, so that only new cells move. Left at the centre of their connections, the new cells of the
# fail output came to 608 of the 1,516 cells in one 20 um square, and the router left 775 markers there, so the
# global placer first spreads them among the locked cells.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set eco_density 0.7
global_placement -incremental -density $eco_density
detailed_placement
# Each new leaf buffer then goes to the centre of its registers as they were placed, and only it moves.
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $clock_buffers} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach buffer $clock_buffers {
    set xs {}
    set ys {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
if {[llength $clock_buffers]} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
    }
}

# ROUTING
proc destroy_wires {names} {
    set count 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Router markers, with the nets of those inside the die. A marker between a pin on the die's edge and the edge's own
# obstruction is left out, as the flow's ECO round does.
proc marker_nets {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set points [lmap point [die_points] { lmap value $point { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} } }]
    set pattern {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*(?:comment:[^\n]*\n\s*)?bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)}
    set count [regexp -all -line {^violation type:} $text]
    set nets {}
    set inner 0
    set parsed 0
    foreach {- sources x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
        incr parsed
        if {[regexp {^net:\S+ obstruction:$} [string trim $sources]]} {
            set edge 0
            foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
                lassign $first ax ay
                lassign $second bx by
                if {$ax == $bx && abs($x1 - $ax) < 0.001 && abs($x2 - $ax) < 0.001} { set edge 1 }
                if {$ay == $by && abs($y1 - $ay) < 0.001 && abs($y2 - $ay) < 0.001} { set edge 1 }
                if {$ax == $bx && $x1 <= $ax + 0.001 && $x2 >= $ax - 0.001 && $y2 >= min($ay, $by) && $y1 <= max($ay, $by)} { set edge 1 }
                if {$ay == $by && $y1 <= $ay + 0.001 && $y2 >= $ay - 0.001 && $x2 >= min($ax, $bx) && $x1 <= max($ax, $bx)} { set edge 1 }
            }
            if {$edge} continue
        }
        incr inner
        foreach source $sources {
            if {[regexp {^net:(\S+)$} $source -> net] && $net ni {VDD VSS}} { dict set nets $net 1 }
        }
    }
    if {$parsed != $count} { error "eco: read $parsed of $count markers in $file" }
    list $inner [dict keys $nets]
}

set destroyed [destroy_wires [dict keys $touched]]
puts "eco: [dict size $touched] nets touched, wires of $destroyed destroyed"
global_route -end_incremental
detailed_route -output_drc $build_dir/5_patch_drc.rpt -verbose 1 {*}[route_time_option 600]

# Nets at the markers that are left are routed again, with their wires destroyed, for up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
    route_check $build_dir/5_patch_drc.rpt
    lassign [marker_nets $build_dir/5_patch_drc.rpt] inner nets
    puts "eco: round $round: $inner router markers inside the die, on [llength $nets] nets"
    if {$inner == 0} break
    global_route -start_incremental
    destroy_wires $nets
    global_route -end_incremental
    detailed_route -output_drc $build_dir/5_patch_drc.rpt -verbose 1 {*}[route_time_option 600]
}
route_check $build_dir/5_patch_drc.rpt
lassign [marker_nets $build_dir/5_patch_drc.rpt] inner nets
if {$inner > 0} {
    error "eco: $inner router markers inside the die after the patch's routing"
}

write_db $build_dir/5_patch.odb
write_def $build_dir/5_patch.def
write_verilog $build_dir/5_patch.v
# SCAN CHAINS
# Each chain is traced from its input port through buffers, scan flops and lockup latches to its output gate, and
# written in the form of the stitching step's report.
proc next_on_chain {start} {
    set queue [list $start]
    for {set depth 0} {$depth < 64 && [llength $queue]} {incr depth} {
        set buffers {}
        foreach net $queue {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    return [list flop $inst [[$inst findITerm QN] getNet]]
                }
                if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
                    return [list latch $inst [[$inst findITerm Q] getNet]]
                }
                if {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} { return [list end $inst NULL] }
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend buffers [$output getNet] }
                    }
                }
            }
        }
        set queue $buffers
    }
    return {}
}

set report [open $build_dir/scan_chains.rpt w]
puts $report [format "%-6s %6s %6s  %-40s %-40s" chain flops hops first last]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set hops 0
    while 1 {
        set step [next_on_chain $net]
        if {![llength $step]} { error "eco: scan chain $chain breaks at net [$net getName]" }
        lassign $step kind inst net
        if {$kind eq "end"} break
        if {$kind eq "flop"} { lappend flops [$inst getName] }
        if {$kind eq "latch"} { incr hops }
        if {[llength $flops] > 100000} { error "eco: scan chain $chain does not end" }
    }
    puts $report [format "%-6d %6d %6d  %-40s %-40s" $chain [llength $flops] $hops [lindex $flops 0] [lindex $flops end]]
}
close $report

set summary [open $build_dir/eco_summary.txt w]
puts $summary "cells_added [llength $new_cells]"
puts $summary "cells_removed [llength $removed]"
puts $summary "nets_touched [dict size $touched]"
puts $summary "wires_destroyed $destroyed"
close $summary
