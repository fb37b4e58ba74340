source flow/settings.tcl
source flow/stage_checks.tcl
source flow/scenes.tcl

set eco_input $build_dir/$::env(ECO_INPUT)
set eco_output $build_dir/$::env(ECO_OUTPUT)
read_db $eco_input.odb
define_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $thread_count
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
    get_property [sta::find_instance [$inst getName]] is_buffer
}

# Router markers from a report, split into those between wires or cells and those where a pin on the die's edge
# meets the edge's own obstruction. Sign-off's checker reports only the first kind. A marker counts as an edge marker
# only where its box touches an edge of the outline, so that one against the macros' pin-column obstructions is
# counted as a fault.
proc on_die_edge {x1 y1 x2 y2} {
    set points [die_points]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $first ax ay
        lassign $second bx by
        set ax [expr {$ax / double($dbu)}]
        set ay [expr {$ay / double($dbu)}]
        set bx [expr {$bx / double($dbu)}]
        set by [expr {$by / double($dbu)}]
        set tolerance 0.001
        if {$ax == $bx && $x1 <= $ax + $tolerance && $x2 >= $ax - $tolerance
            && $y2 >= min($ay, $by) && $y1 <= max($ay, $by)} { return 1 }
        if {$ay == $by && $y1 <= $ay + $tolerance && $y2 >= $ay - $tolerance
            && $x2 >= min($ax, $bx) && $x1 <= max($ax, $bx)} { return 1 }
    }
    return 0
}

proc read_markers {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set inner 0
    set edge 0
    set nets {}
    # A dead end's box is written with spaces inside its brackets.
    set pattern {srcs: ([^\n]*)\n\s*(?:comment:[^\n]*\n\s*)?bbox = \(\s*([-0-9.]+), ([-0-9.]+)\s*\) - \(\s*([-0-9.]+), ([-0-9.]+)\s*\)}
    set count [regexp -all -line {^\s*srcs: } $text]
    set parsed 0
    foreach {- sources x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
        incr parsed
        if {[regexp {^net:\S+ obstruction:$} [string trim $sources]] && [on_die_edge $x1 $y1 $x2 $y2]} {
            incr edge
            continue
        }
        incr inner
        foreach source $sources {
            if {[regexp {^net:(\S+)$} $source -> net] && $net ni {VDD VSS}} { dict set nets $net 1 }
        }
    }
    if {$parsed != $count} {
        error "eco: read $parsed of $count markers in $file"
    }
    list $inner $edge [dict keys $nets]
}

proc check_routes {file} {
    route_check $file
    read_markers $file
}

# One SPEF annotates every scene. Extraction drops the router's patches from the database, so it runs here only
# once the database is written.
define_process_corner -ext_model_index 0 X
proc annotate {file} {
    foreach scene [sta::scenes] {
        read_spef -corner [scene_name $scene] $file
    }
    follow_tree
}

proc extract {file} {
    extract_routed $::platform_dir/rcx_patterns.rules
    write_spef $file
    annotate $file
}

proc slew_counts {} {
    lift_test_cases
    set counts {}
    foreach corner $::corners {
        set text [captured [list report_check_types -max_slew -violators -scenes func_$corner]]
        lappend counts $corner [regexp -all -line {VIOLATED} $text]
    }
    follow_tree
    return $counts
}

# An input counts as buffered only where every load is a buffer beside its pin. Repairs can leave a port whose one
# load is a buffer further in: in route-40 axi_wlast reached a slew buffer 28 um away over 105 um of wire (2.9 kohm,
# 21.7 fF), which its timing model can only give as a lumped pin load, and its read-back setup and hold were 14.5 and
# 13.1 ps off flat timing. Such a buffer gets a port buffer in front of it.
set port_buffer_reach 10   ;# um from the pin to the buffer's input
proc unbuffered_ports {} {
    set ports {}
    set block [ord::get_db_block]
    set reach [expr {$::port_buffer_reach * [$block getDbUnitsPerMicron]}]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getName] in {core_clk ring_clk scan_clk}} continue
        set pin_box [$bterm getBBox]
        set logic [lmap iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2) +
                                abs(([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2)}]
            if {[is_buffer [$iterm getInst]] && $distance <= $reach} continue
            set iterm
        }]
        if {[llength $logic]} { lappend ports $bterm $logic }
    }
    return $ports
}

# Outputs driven by logic rather than a buffer or an inverter.
proc unbuffered_outputs {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [sta::find_instance [[$iterm getInst] getName]]
            if {![get_property $driver is_buffer] && ![get_property $driver is_inverter]} { lappend ports $bterm }
        }
    }
    return $ports
}

proc report_state {label markers} {
    lassign $markers inner edge
    puts "eco: $label: $inner router markers, $edge at port pins on the die edge"
    puts "eco: $label: slew violations [slew_counts]"
    puts "eco: $label: [expr {[llength [unbuffered_ports]] / 2}] unbuffered input ports,\
        [llength [unbuffered_outputs]] unbuffered output ports"
    report_scenes ${::eco_output}_[string map {" " _} $label]_timing.rpt
}

# STARTING POINT
set markers [check_routes ${eco_output}_drc_start.rpt]
annotate $eco_input.spef
report_state start $markers
set marker_nets [lindex $markers 2]

# CLOCK SKEW
# Vt twins of a cell share its footprint and pins, so the cells below take another flavour in place, before the
# cells are listed, and no wire is routed again for them. Arrivals are read in func, with the constraints' derates.
#
# Clock gates: the gate is instantiated in RVT, while the tree is built of SLVT buffers, and the large gated groups
# came out late. In route-23 the tap's write data trailed the mean register by 37.0 ps at SS and the write path's bus
# registers by 31.4 ps, the late end of a core skew of 82.2 ps. A gate whose registers trail the mean by more than a
# quarter of the skew limit takes its SLVT twin, unless that puts one of its registers ahead of the earliest register.
# The gates in front of the macro clock pins have no registers below them and are taken as macro feeds.
#
# Macro feeds: in route-23 five macro clock pins arrived ahead of the earliest register, by up to 5.3 ps (the strobe
# store's write clock, 45.2 ps before the mean with its early arrival), the early end of that skew. Each macro clock
# pin is now fed by its own clock gate, an ICGx8DC that the tree stage left in SLVT or in a slower twin. The gate of a
# pin that arrives ahead of the earliest register takes a slower twin, LVT and then RVT, as long as the pin still
# leads the mean by the tree stage's window: 12 ps at SS and 8 ps at FF. A gate in a slower twin whose pin leads by
# less than that takes the faster twin again, as long as the pin stays behind the earliest register. In gate-2 eight
# shadow macro pins led the mean by 4.0 to 11.4 ps at SS in the clock tree check of the final database, against 15.6
# to 26.6 ps estimated at the tree stage.
set gate_trail_limit 20      ;# ps after the mean register at SS
set feed_lead_floor {ss 12 ff 8}
set skew_clocks {core_clk ring_clk}

proc vt_twin {master vt} {
    regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$vt
}

proc swap_master {inst cell} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $cell
    $inst setDoNotTouch $kept
}

# Early and late rising arrival of a clock at a pin in one scene, or nothing where that clock does not reach it.
proc pin_arrival {pin clock corner} {
    set text [captured [list report_arrival -scene func_$corner -digits 2 $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {} }
    list $early $late
}

# Register clock pins of a clock, macros and clock gates aside.
proc clock_registers {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [get_property $cell is_clock_gate]} continue
        lappend pins $pin
    }
    return $pins
}

# Mean late and earliest early arrival over a clock's registers at one corner.
proc register_spread {clock corner} {
    set total 0.0
    set count 0
    set earliest ""
    foreach pin $::registers($clock) {
        set arrival [pin_arrival $pin $clock $corner]
        if {![llength $arrival]} { error "eco: no arrival of $clock at [get_full_name $pin] at $corner" }
        lassign $arrival early late
        set total [expr {$total + $late}]
        incr count
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
    }
    list [expr {$total / $count}] $earliest
}

# The register clock pins that a gate drives through buffers and inverters.
proc gate_registers {gate} {
    set pins {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set sta_inst [sta::find_instance [$inst getName]]
            if {[get_property $sta_inst is_buffer] || [get_property $sta_inst is_inverter]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            } elseif {[get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
                lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc group_arrivals {pins clock} {
    set earliest ""
    set latest ""
    foreach pin $pins {
        set arrival [pin_arrival $pin $clock ss]
        if {![llength $arrival]} continue
        lassign $arrival early late
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
    }
    list $earliest $latest
}

foreach clock $skew_clocks {
    set registers($clock) [clock_registers $clock]
    lassign [register_spread $clock ss] mean($clock) earliest($clock)
    puts [format "eco: %s: %d registers, mean %.1f ps, earliest %.1f ps at SS" $clock [llength $registers($clock)] \
        $mean($clock) $earliest($clock)]
}

set gates_swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] || [string match *_SL $master]} continue
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] { $iterm getInst }]
    if {[lsearch -exact [lmap load $loads { [$load getMaster] isBlock }] 1] >= 0} continue
    set pins [gate_registers $inst]
    if {![llength $pins]} continue
    set clock ""
    foreach candidate $skew_clocks {
        if {[llength [pin_arrival [lindex $pins 0] $candidate ss]]} { set clock $candidate }
    }
    if {$clock eq ""} continue
    lassign [group_arrivals $pins $clock] first last
    set trail [expr {$last - $mean($clock)}]
    if {$trail <= $gate_trail_limit} continue
    swap_master $inst [vt_twin $master SL]
    lassign [group_arrivals $pins $clock] new_first new_last
    if {$new_first < $earliest($clock)} {
        swap_master $inst $master
        puts [format "eco: %s kept in %s: its registers would lead the earliest by %.1f ps" [$inst getName] $master \
            [expr {$earliest($clock) - $new_first}]]
        continue
    }
    puts [format "eco: %s to SLVT: %d registers, latest %.1f to %.1f ps after the mean" [$inst getName] [llength $pins] \
        $trail [expr {$new_last - $mean($clock)}]]
    incr gates_swapped
}

foreach clock $skew_clocks {
    lassign [register_spread $clock ss] mean($clock) earliest($clock)
    lassign [register_spread $clock ff] mean_ff($clock) earliest_ff($clock)
    puts [format "eco: %s: mean %.1f ps, earliest %.1f ps at SS, mean %.1f ps at FF" $clock $mean($clock) \
        $earliest($clock) $mean_ff($clock)]
}

set feeds_swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set clock ""
        foreach candidate $skew_clocks {
            if {[llength [pin_arrival $pin $candidate ss]]} { set clock $candidate }
        }
        if {$clock eq ""} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue
        set start [[$gate getMaster] getName]
        set kept $start
        foreach vt {L R} {
            lassign [pin_arrival $pin $clock ss] early
            if {$early >= $earliest($clock)} break
            if {[string match *_$vt $kept] || ($vt eq "L" && [string match *_R $kept])} continue
            swap_master $gate [vt_twin $kept $vt]
            lassign [pin_arrival $pin $clock ss] - late
            lassign [pin_arrival $pin $clock ff] - late_ff
            if {$mean($clock) - $late < [dict get $feed_lead_floor ss] ||
                $mean_ff($clock) - $late_ff < [dict get $feed_lead_floor ff]} {
                swap_master $gate $kept
                break
            }
            set kept [vt_twin $kept $vt]
        }
        if {$kept eq $start} {
            while {![string match *_SL $kept]} {
                lassign [pin_arrival $pin $clock ss] - late
                lassign [pin_arrival $pin $clock ff] - late_ff
                if {$mean($clock) - $late >= [dict get $feed_lead_floor ss] &&
                    $mean_ff($clock) - $late_ff >= [dict get $feed_lead_floor ff]} break
                set faster [vt_twin $kept [expr {[string match *_R $kept] ? "L" : "SL"}]]
                swap_master $gate $faster
                lassign [pin_arrival $pin $clock ss] early
                if {$early < $earliest($clock)} {
                    swap_master $gate $kept
                    break
                }
                set kept $faster
            }
        }
        if {$kept eq $start} continue
        lassign [pin_arrival $pin $clock ss] early late
        lassign [pin_arrival $pin $clock ff] - late_ff
        puts [format "eco: %s %s to %s: %.1f ps before the earliest register, %.1f ps before the mean at SS, %.1f at FF" \
            [get_full_name $pin] [$gate getName] $kept [expr {$earliest($clock) - $early}] \
            [expr {$mean($clock) - $late}] [expr {$mean_ff($clock) - $late_ff}]]
        incr feeds_swapped
    }
}
puts "eco: $gates_swapped register clock gates and $feeds_swapped macro clock gates take another Vt"

# CELLS BEFORE THE EDITS
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            $net getName
        }]
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $cells
}
set before [cell_snapshot]

global_route -start_incremental

# MACRO FEEDS MOVED
# A macro clock pin that still leads the mean register by less than the floor, once its gate is in SLVT, is fed from
# another net of its tree. In route-40 the gates of banks 4 and 5 hung on a third-level buffer at the far end of a
# leaf net routed as 179 um of wire, which the tree stage's estimate put 28 ps earlier than extraction, and their pins
# trailed the mean by up to 5.6 ps at SS and 18.8 ps at FF in the clock tree check. Each net of the tree is judged
# here by the extracted arrival at its pin nearest the gate, with an allowance for the stub to the gate, and the net
# that leaves the pin the most margin over both floors is taken. The branches do not scale alike between corners, so a
# pin that leads by 8 ps at FF can lead by 50 at SS. The gate's slower twins, whose delays are measured in place,
# take back part of that, and the tree stage's window end of 30 ps at SS is widened to 45 ps here. A pin must also
# stay 10 ps behind the earliest register at SS and FF, so that it never becomes the early end of the skew. Of the
# choices that clear both floors by 6 ps, the one that leads least at SS is taken, and failing that the one with the
# most margin. Each net takes at most one moved gate: in a trial on route-40's database, four gates and their stubs
# on one leaf net slowed the whole net, and a pin that was already on it came to trail by 11 ps more at FF. A delay
# buffer left without loads goes too, and the wires of every net touched are routed again in this round. Only the
# first round moves feeds, so that the last ends on figures extracted after the move.
set feed_window_late 45         ;# ps before the mean at SS
set feed_earliest_margin 10     ;# ps behind the earliest register
set feed_move_margin 6          ;# ps over both floors, for the projection's error
set feed_move_reach 60          ;# um from the gate to the nearest pin of a new feed net
set stub_allowance {ss {1.0 0.15} ff {0.6 0.10}}  ;# ps, and ps a um, added to that pin's arrival
set moved_feed_nets {}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The net that the clock mux drives, above a gate's clock pin.
proc tree_root {net} {
    while 1 {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Nets below the root through buffers, less the macro feeds' own delay nets.
proc feed_candidates {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [driver_iterm $net]
        if {$driver ne "" && [string match clkbuf_macro_* [[$driver getInst] getName]]} continue
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    return $found
}

proc iterm_pin {iterm} {
    sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc iterm_distance {iterm x y} {
    set box [[$iterm getInst] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}
}

# The net that a feed would best move to and the gate's Vt there, or nothing.
proc feed_choice {pin clock gate} {
    set clock_input [$gate findITerm CLK]
    set old_net [$clock_input getNet]
    lassign [pin_arrival $pin $clock ss] - late
    lassign [pin_arrival $pin $clock ff] - late_ff
    set master [[$gate getMaster] getName]
    set slowdown {SL {0 0}}
    foreach vt {L R} {
        swap_master $gate [vt_twin $master $vt]
        lassign [pin_arrival $pin $clock ss] - twin
        lassign [pin_arrival $pin $clock ff] - twin_ff
        dict set slowdown $vt [list [expr {$twin - $late}] [expr {$twin_ff - $late_ff}]]
    }
    swap_master $gate $master
    set lead [expr {$::mean($clock) - $late}]
    set lead_ff [expr {$::mean_ff($clock) - $late_ff}]
    lassign [pin_arrival [iterm_pin $clock_input] $clock ss] - gate_ss
    lassign [pin_arrival [iterm_pin $clock_input] $clock ff] - gate_ff
    set box [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach net [feed_candidates [tree_root $old_net]] {
        if {$net eq $old_net || [dict exists $::feed_taken [$net getName]]} continue
        set nearest ""
        foreach iterm [$net getITerms] {
            set distance [iterm_distance $iterm $x $y]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $iterm $distance] }
        }
        if {$nearest eq "" || [lindex $nearest 1] > $::feed_move_reach} continue
        lassign $nearest iterm distance
        lassign [pin_arrival [iterm_pin $iterm] $clock ss] - at_ss
        lassign [pin_arrival [iterm_pin $iterm] $clock ff] - at_ff
        if {$at_ss eq "" || $at_ff eq ""} continue
        lassign [dict get $::stub_allowance ss] fixed per_um
        set new_lead [expr {$lead + $gate_ss - ($at_ss + $fixed + $per_um * $distance)}]
        lassign [dict get $::stub_allowance ff] fixed per_um
        set new_lead_ff [expr {$lead_ff + $gate_ff - ($at_ff + $fixed + $per_um * $distance)}]
        dict for {vt delays} $slowdown {
            lassign $delays slower slower_ff
            set vt_lead [expr {$new_lead - $slower}]
            set vt_lead_ff [expr {$new_lead_ff - $slower_ff}]
            if {$vt_lead > min($::feed_window_late, $::mean($clock) - $::earliest($clock) - $::feed_earliest_margin) ||
                $vt_lead_ff > $::mean_ff($clock) - $::earliest_ff($clock) - $::feed_earliest_margin} continue
            set margin [expr {min($vt_lead - [dict get $::feed_lead_floor ss], $vt_lead_ff - [dict get $::feed_lead_floor ff])}]
            if {$margin < 0} continue
            set option [list $net $margin $vt_lead $vt_lead_ff $distance $vt]
            if {$best eq ""} {
                set best $option
            } elseif {[lindex $best 1] < $::feed_move_margin} {
                if {$margin > [lindex $best 1]} { set best $option }
            } elseif {$margin >= $::feed_move_margin && $vt_lead < [lindex $best 2]} {
                set best $option
            }
        }
    }
    if {$best eq ""} {
        puts [format "eco: %s stays on %s: %.1f ps before the mean at SS, %.1f at FF, and no net within %d um does better" \
            [get_full_name $pin] [$old_net getName] $lead $lead_ff $::feed_move_reach]
        return ""
    }
    lassign $best net margin new_lead new_lead_ff distance vt
    puts [format "eco: %s to move to %s, %.0f um from its nearest pin, gate in %sVT: %.1f to %.1f ps before the mean at\
        SS, %.1f to %.1f at FF, as projected" [get_full_name $pin] [$net getName] $distance $vt $lead $new_lead $lead_ff \
        $new_lead_ff]
    list $net $vt
}

# Delay buffers of the old feed that drive nothing once the gate has left are removed.
proc move_feed {gate net vt} {
    swap_master $gate [vt_twin [[$gate getMaster] getName] $vt]
    set clock_input [$gate findITerm CLK]
    set old_net [$clock_input getNet]
    $clock_input disconnect
    $clock_input connect $net
    lappend ::moved_feed_nets [$net getName]
    while {[llength [$old_net getITerms]] == 1} {
        set driver [driver_iterm $old_net]
        if {$driver eq "" || ![string match clkbuf_macro_* [[$driver getInst] getName]]} break
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
        set old_net $upstream
    }
    lappend ::moved_feed_nets [$old_net getName]
}

# Every choice is made on the extracted timing before any feed moves, since a moved net loses its parasitics.
set feed_moves {}
set feed_taken {}
if {![info exists ::env(ECO_LAST)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macro_masters} continue
        foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
            if {![get_property $pin is_clock]} continue
            set clock ""
            foreach candidate $skew_clocks {
                if {[llength [pin_arrival $pin $candidate ss]]} { set clock $candidate }
            }
            if {$clock eq ""} continue
            set gate [[driver_iterm [[sta::sta_to_db_pin $pin] getNet]] getInst]
            if {![string match ICG*_SL [[$gate getMaster] getName]]} continue
            lassign [pin_arrival $pin $clock ss] - late
            lassign [pin_arrival $pin $clock ff] - late_ff
            if {$mean($clock) - $late >= [dict get $feed_lead_floor ss] &&
                $mean_ff($clock) - $late_ff >= [dict get $feed_lead_floor ff]} continue
            set choice [feed_choice $pin $clock $gate]
            if {$choice ne ""} {
                lappend feed_moves $gate {*}$choice
                dict set feed_taken [[lindex $choice 0] getName] 1
            }
        }
    }
    foreach {gate net vt} $feed_moves {
        move_feed $gate $net $vt
    }
    puts "eco: [expr {[llength $feed_moves] / 3}] macro clock feeds moved to another net"
}

# SLEW
# Only a layout that misses the limit is repaired, and with a small margin, since every repaired net has to be routed
# again and may detour. Below the notch the router gave nets up to four times their span (267 um for 69 um in one
# run), so the driver of every net that misses is first sized up by the ratio of its slew to the limit, and a second
# round takes what the first leaves. The HB delay cells are barred meanwhile, since as slew buffers they drive long
# nets weakly.
set drive_ladders {
    BUFx {BUFx2 2 BUFx3 3 BUFx4f 4 BUFx6f 6 BUFx8 8 BUFx10 10 BUFx12f 12 BUFx16f 16}
    HB {BUFx2 2 BUFx3 3 BUFx4f 4 BUFx6f 6 BUFx8 8 BUFx10 10 BUFx12f 12 BUFx16f 16}
    INVx {INVx1 1 INVx2 2 INVx3 3 INVx4 4 INVx5 5 INVx6 6 INVx8 8 INVx11 11 INVx13 13}
}
proc size_up_drivers {} {
    lift_test_cases
    set text [captured {report_check_types -max_slew -violators -scenes func_ss}]
    set ratios {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [[$iterm getInst] getName]
            set ratio [expr {$slew / $limit}]
            if {![dict exists $ratios $driver] || [dict get $ratios $driver] < $ratio} { dict set ratios $driver $ratio }
        }
    }
    set sized 0
    dict for {driver ratio} $ratios {
        set inst [[ord::get_db_block] findInst $driver]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUFx|HB|INVx)(p?)([0-9]+)[a-z0-9]*_ASAP7_75t_(\w+)$} $master -> kind fraction strength vt]} {
            puts "eco: $driver ($master) drives a net at [format %.2f $ratio] times the slew limit and is not sized"
            continue
        }
        if {$kind eq "HB" || $fraction ne ""} { set strength 1 }
        set needed [expr {$strength * 1.5 * $ratio}]
        set choice ""
        foreach {cell drive} [dict get $::drive_ladders $kind] {
            set choice $cell
            if {$drive >= $needed} break
        }
        set choice ${choice}_ASAP7_75t_$vt
        if {$choice eq $master} continue
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell $driver $choice
        $inst setDoNotTouch $kept
        puts "eco: $driver $master to $choice for [format %.2f $ratio] times the slew limit"
        if {!$kept} { lappend ::sized_drivers $driver }
        incr sized
    }
    follow_tree
    return $sized
}

# Drivers sized up here are kept from the repairs that follow until the round's placement is legal, since
# repair_design sized some of them down again on the estimates of their nets (route-38).
set sized_drivers {}
proc repair_slew {} {
    set_dont_use $::hold_cells
    set sized [size_up_drivers]
    if {[llength $::sized_drivers]} { set_dont_touch $::sized_drivers }
    lift_test_cases
    repair_design -slew_margin 10 -cap_margin 10
    follow_tree
    unset_dont_use $::hold_cells
    return $sized
}
if {[tcl::mathop::+ {*}[dict values [slew_counts]]] > 0} {
    repair_slew
}

# PORT BUFFERS
# Repairs take out or bypass port buffers, so each input not served by buffers beside its pin gets one again here,
# in front of its other loads, and so does each output driven by logic. Every buffer on a port is then kept with
# set_dont_touch, so that the timing repairs below leave it in place.
set port_buffers 0
foreach {bterm logic} [unbuffered_ports] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pins [lmap iterm $logic { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]

    # A buffer further in may have been kept as the port's own by an earlier round.
    foreach iterm $logic {
        if {[[$iterm getInst] isDoNotTouch]} { unset_dont_touch [[$iterm getInst] getName] }
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pins] -location [list $x $y] \
        -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
    incr port_buffers
}
foreach bterm [unbuffered_outputs] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] -location [list $x $y] \
        -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
    incr port_buffers
}
puts "eco: $port_buffers ports buffered again"
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ni {INPUT OUTPUT}} continue
    foreach iterm [$net getITerms] {
        if {[is_buffer [$iterm getInst]]} { set_dont_touch [[$iterm getInst] getName] }
    }
}

# TIMING
# New wires are estimated until they are routed, so setup is mended with 10 ps in hand.
set eco_setup_margin 10
lassign [scene_slack func_ss max] setup_wns
if {$setup_wns eq "" || $setup_wns < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
# Hold is mended with 10 ps in hand. The flow's extraction read +1.7 ps at FF where sign-off's read -6.7 ps (route-19,
# into a shadow macro's write data). Only the ends under the margin are mended. Padding ends that met it too put in
# 479 buffers for 7 such ends in route-35.
set eco_hold_margin 10
set hold_missed 0
foreach scene [sta::scenes] {
    lassign [scene_slack [scene_name $scene] min] hold_wns
    if {$hold_wns eq "" || $hold_wns < $eco_hold_margin} { set hold_missed 1 }
}
if {$hold_missed} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_without_padding]
}

# LEGAL PLACEMENT
# Cells that kept their master and place are locked, so that only new and resized cells move.
proc legalize_changes {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [dict get $before $name] master location
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize_changes $before
if {[llength $sized_drivers]} { unset_dont_touch $sized_drivers }

# CHANGED NETS
proc changed_nets {before} {
    set changed {}
    set kept 0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
                incr kept
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] 1 }
        }
    }
    set inst_names [dict create {*}[concat {*}[lmap inst [$block getInsts] { list [$inst getName] 1 }]]]
    dict for {name record} $before {
        if {[dict exists $inst_names $name]} continue
        foreach net [lindex $record 2] { dict set changed $net 1 }
    }
    puts "eco: [expr {[dict size $before] - $kept}] cells changed, moved or removed, [dict size $changed] nets touched"
    dict keys $changed
}
set changed [changed_nets $before]

# ROUTING
# The wires of the changed nets and of the nets at the router's markers are destroyed and routed again. The router
# once went on for 20 minutes over one marker at a pin of the log macro, so each call has a time limit, and what is
# left is counted below. A second pass takes the nets of the markers that are left.
set route_time_limit 600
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

proc route_changes {names markers} {
    set report ${::eco_output}_drc.rpt
    set destroyed [destroy_wires $names]
    puts "eco: wires of $destroyed nets destroyed"
    global_route -end_incremental
    if {$destroyed > 0} {
        detailed_route -output_drc $report -verbose 1 {*}[route_time_option $::route_time_limit]
        set markers [read_markers $report]
    }
    if {[lindex $markers 0] > 0} {
        puts "eco: [lindex $markers 0] markers after the first route, routing their nets again"
        global_route -start_incremental
        destroy_wires [lindex $markers 2]
        global_route -end_incremental
        detailed_route -output_drc $report -verbose 1 {*}[route_time_option $::route_time_limit]
    }
    check_routes $report
}
set markers [route_changes [lsort -unique [concat $changed $marker_nets $moved_feed_nets]] $markers]

# DATABASE
write_db $eco_output.odb
write_def $eco_output.def

# RESULT
proc eco_faults {} {
    set faults {}
    set unbuffered [unbuffered_ports]
    if {[llength $unbuffered]} {
        lappend faults "[expr {[llength $unbuffered] / 2}] input ports without a buffer"
    }
    set unbuffered [unbuffered_outputs]
    if {[llength $unbuffered]} {
        lappend faults "[llength $unbuffered] output ports without a buffer"
    }
    dict for {corner count} [slew_counts] {
        if {$count > 0} { lappend faults "$count pins over the slew limit at $corner" }
    }
    foreach scene [sta::scenes] {
        set name [scene_name $scene]
        lassign [scene_slack $name min] hold_wns
        if {$hold_wns eq "" || $hold_wns < 0} { lappend faults "hold in $name at '$hold_wns'" }
        if {[string match *_ss $name]} {
            lassign [scene_slack $name max] setup_wns
            if {$setup_wns eq "" || $setup_wns < 0} { lappend faults "setup in $name at '$setup_wns'" }
        }
    }
    return $faults
}

extract $eco_output.spef
report_state end $markers
if {![info exists ::env(ECO_LAST)]} {
    set faults [eco_faults]
    if {[llength $faults]} { puts "eco: left to the next round: [join $faults {, }]" }
} else {
    # SLEW AFTER THE LAST ROUTE
    # The last round's own repairs and reroutes can leave a few nets over the slew limit once extracted. In route-38
    # six two-pin nets of 30 to 40 um below the notch were routed as 170 to 257 um of wire. Their drivers are sized up
    # by the ratio of the extracted slew to the limit, other drivers get buffers, and only the changed nets are routed
    # again, at most three times.
    set slew_passes 0
    while {$slew_passes < 3 && [tcl::mathop::+ {*}[dict values [slew_counts]]] > 0} {
        incr slew_passes
        set before [cell_snapshot]
        set sized_drivers {}
        global_route -start_incremental
        repair_slew
        legalize_changes $before
        if {[llength $sized_drivers]} { unset_dont_touch $sized_drivers }
        set markers [route_changes [changed_nets $before] $markers]
        write_db $eco_output.odb
        write_def $eco_output.def
        extract $eco_output.spef
        report_state "slew pass $slew_passes" $markers
    }

    # ROUTER MARKERS AFTER THE LAST ROUTE
    # Sign-off's DRC counts every marker between wires or cells. The nets of those left are routed again once more,
    # and the router's own mending takes what that leaves.
    if {[lindex $markers 0] > 0} {
        puts "eco: [lindex $markers 0] markers left, routing their nets again"
        global_route -start_incremental
        destroy_wires [lindex $markers 2]
        global_route -end_incremental
        detailed_route -output_drc ${eco_output}_drc.rpt -verbose 1 {*}[route_time_option $route_time_limit]
        set markers [check_routes ${eco_output}_drc.rpt]
        if {[lindex $markers 0] > 0} {
            puts "eco: [mend_route_markers] markers left after mending"
            set markers [check_routes ${eco_output}_drc.rpt]
        }
        write_db $eco_output.odb
        write_def $eco_output.def
        extract $eco_output.spef
        report_state "markers mended" $markers
    }

    set faults [eco_faults]
    if {[lindex $markers 0] > 0} { lappend faults "[lindex $markers 0] router markers" }
    if {[llength $faults]} {
        error "eco: [join $faults {, }]"
    }
}
