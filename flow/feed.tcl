source flow/settings.tcl
source flow/stage_checks.tcl
source flow/scenes.tcl

read_db $build_dir/5_eco.odb
define_modes
source $platform_dir/setRC.tcl
set_thread_count $thread_count
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

define_process_corner -ext_model_index 0 X
proc annotate {file} {
    foreach scene [sta::scenes] {
        read_spef -corner [scene_name $scene] $file
    }
    follow_tree
}
annotate $build_dir/5_eco.spef

# Router markers, counted in the report of the check. Pins on the die's edge always give some, so the stage counts
# those of its start and stops only on more.
proc marker_count {report} {
    route_check $report
    set in [open $report]
    set count [regexp -all -line {^violation type:} [read $in]]
    close $in
    return $count
}
set start_markers [marker_count $build_dir/5_feed_drc_start.rpt]

# EARLY MACRO CLOCK PINS
# A macro clock pin that arrives ahead of the earliest register makes the early end of the core skew. The ECO gives
# such a pin's gate a slower Vt twin, and this stage takes the pins whose gate is already in RVT. Each gets delay
# buffers beside the driver of its gate's clock net, as the tree stage places them, until it arrives behind the
# earliest register, as long as it still leads the mean register by the floors of 12 ps at SS and 8 ps at FF. A
# buffer is priced at the mean extracted delay of the tree stage's macro delay buffers. In route-41 the first ECO
# round moved bank 7's low half to an earlier net with its gate in RVT, and the pin came out 44 ps before the mean at
# SS, 15 ps more than projected, and 17 ps ahead of the earliest register, for a core skew of 85.2 ps at SS.
set feed_lead_floor {ss 12 ff 8}
set behind_margin 2             ;# ps behind the earliest register
set delay_limit 2               ;# buffers a pin
set delay_master BUFx12_ASAP7_75t_SL
set skew_clocks {core_clk ring_clk}

proc pin_arrival {pin clock corner} {
    set text [captured [list report_arrival -scene func_$corner -digits 2 $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {} }
    list $early $late
}

proc iterm_pin {iterm} {
    sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Mean late and earliest early arrival over a clock's registers, macros and clock gates aside.
proc register_spread {clock corner} {
    set total 0.0
    set count 0
    set earliest ""
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [get_property $cell is_clock_gate]} continue
        set arrival [pin_arrival $pin $clock $corner]
        if {![llength $arrival]} { error "feed: no arrival of $clock at [get_full_name $pin] at $corner" }
        lassign $arrival early late
        set total [expr {$total + $late}]
        incr count
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
    }
    list [expr {$total / $count}] $earliest
}

proc delay_stage {clock} {
    set delays {ss {} ff {}}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_macro_*_delay_* [$inst getName]]} continue
        foreach corner {ss ff} {
            lassign [pin_arrival [iterm_pin [$inst findITerm A]] $clock $corner] - input
            lassign [pin_arrival [iterm_pin [$inst findITerm Y]] $clock $corner] - output
            if {$input ne "" && $output ne ""} { dict lappend delays $corner [expr {$output - $input}] }
        }
    }
    if {![llength [dict get $delays ss]] || ![llength [dict get $delays ff]]} {
        error "feed: no macro delay buffer of $clock to price a delay buffer"
    }
    lmap corner {ss ff} {
        set values [dict get $delays $corner]
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }
}

foreach clock $skew_clocks {
    lassign [register_spread $clock ss] mean($clock) earliest($clock)
    lassign [register_spread $clock ff] mean_ff($clock) -
    puts [format "feed: %s: mean %.1f ps, earliest %.1f ps at SS, mean %.1f ps at FF" $clock $mean($clock) \
        $earliest($clock) $mean_ff($clock)]
}

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
global_route -start_incremental
set touched {}
set delayed 0
set delay_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set clock ""
        foreach candidate $skew_clocks {
            if {[llength [pin_arrival $pin $candidate ss]]} { set clock $candidate }
        }
        if {$clock eq ""} continue
        lassign [pin_arrival $pin $clock ss] early late
        lassign [pin_arrival $pin $clock ff] - late_ff
        set gate [[driver_iterm [[sta::sta_to_db_pin $pin] getNet]] getInst]
        if {$early >= $earliest($clock) || ![string match ICG*_R [[$gate getMaster] getName]]} continue

        lassign [delay_stage $clock] stage stage_ff
        set count 0
        for {set trial 1} {$trial <= $delay_limit} {incr trial} {
            if {$mean($clock) - $late - $trial * $stage < [dict get $feed_lead_floor ss] ||
                $mean_ff($clock) - $late_ff - $trial * $stage_ff < [dict get $feed_lead_floor ff]} break
            set count $trial
            if {$early + $trial * $stage >= $earliest($clock) + $behind_margin} break
        }
        if {!$count} {
            puts [format "feed: %s stays %.1f ps ahead of the earliest register: one delay buffer would take it under the\
                floors" [get_full_name $pin] [expr {$earliest($clock) - $early}]]
            continue
        }

        set clock_input [$gate findITerm CLK]
        set net [$clock_input getNet]
        set driver [[driver_iterm $net] getInst]
        lappend touched [$net getName]
        $clock_input disconnect
        for {set index 0} {$index < $count} {incr index} {
            set name clkbuf_macro_feed_delay_[incr delay_count]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $name]
            set output [odb::dbNet_create $block clknet_$name]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation {*}[$driver getLocation]
            $buffer setPlacementStatus PLACED
            lappend touched [$output getName]
            set net $output
        }
        $clock_input connect $net
        puts [format "feed: %s %.1f ps ahead of the earliest register, %.1f ps before the mean at SS and %.1f at FF: %d\
            delay buffers beside %s, priced at %.1f ps at SS and %.1f at FF each" [get_full_name $pin] \
            [expr {$earliest($clock) - $early}] [expr {$mean($clock) - $late}] [expr {$mean_ff($clock) - $late_ff}] \
            $count [$driver getName] $stage $stage_ff]
        incr delayed
    }
}
puts "feed: $delayed macro clock pins delayed"

# LEGAL PLACEMENT AND ROUTING
# Every cell but the new buffers is locked while they are legalized. The wires of the nets touched are routed again.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {$delayed} {
    detailed_route -output_drc $build_dir/5_feed_drc.rpt -verbose 1 {*}[route_time_option 600]
}
set markers [marker_count $build_dir/5_feed_drc.rpt]
puts "feed: $markers router markers, $start_markers at the start"

write_db $build_dir/5_feed.odb
write_def $build_dir/5_feed.def

# RESULT
# The stage stops on a router marker, or on slew, hold or setup that the new buffers break.
extract_routed $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_feed.spef
annotate $build_dir/5_feed.spef
report_scenes $build_dir/5_feed_timing.rpt
set faults {}
if {$markers > $start_markers} { lappend faults "$markers router markers against $start_markers at the start" }
foreach corner $corners {
    lift_test_cases
    set text [captured [list report_check_types -max_slew -violators -scenes func_$corner]]
    follow_tree
    set count [regexp -all -line {VIOLATED} $text]
    if {$count} { lappend faults "$count pins over the slew limit at $corner" }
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
if {[llength $faults]} {
    error "feed: [join $faults {, }]"
}
