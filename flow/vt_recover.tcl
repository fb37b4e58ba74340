source flow/settings.tcl
source flow/stage_checks.tcl
source flow/scenes.tcl

set vt_input $build_dir/$::env(ECO_INPUT)
set vt_output $build_dir/$::env(ECO_OUTPUT)
read_db $vt_input.odb
define_modes
set_thread_count $thread_count
define_process_corner -ext_model_index 0 X
foreach scene [sta::scenes] {
    read_spef -corner [scene_name $scene] $vt_input.spef
}
follow_tree
set block [ord::get_db_block]

# A swap that costs a path its margin is taken back. Setup is judged at SS in both modes, hold in every scene.
set vt_setup_margin 40
set vt_hold_margin 10
set setup_scenes {func_ss shift_ss}
set hold_scenes {func_ss func_tt func_ff shift_ss shift_tt shift_ff}

# Extra delay of the twin as a share of the cell's own arc, at SS. The kit's tables give 1.25 from LVT to RVT,
# 1.48 from SLVT to RVT and 1.19 from SLVT to LVT; the rest covers the slower ramp that the next cell sees.
set slowdown {L:R 0.30 SL:R 0.60 SL:L 0.25}

proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { return $vt }
}

proc vt_twin {master vt} {
    regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$vt
}

proc is_logic {master} {
    expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && [vt_of [$master getName]] ne ""}
}

# CENSUS
# Count, area and leakage of the standard cells in each Vt, leakage read at TT and at SS. Power is worked out for
# one scene at a time, since each change of scene starts it again.
proc vt_census {} {
    set square_microns [expr {double([$::block getDbUnitsPerMicron]) ** 2}]
    set census {}
    foreach vt {R L SL} {
        dict set census $vt {count 0 area 0.0 tt 0.0 ss 0.0}
    }
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![is_logic $master]} continue
        set vt [vt_of [$master getName]]
        lappend cells $vt [sta::find_instance [$inst getName]]
        dict with census $vt {
            incr count
            set area [expr {$area + [$master getWidth] * [$master getHeight] / $square_microns}]
        }
    }
    foreach corner {tt ss} {
        set scene [sta::find_scene func_$corner]
        foreach {vt sta_inst} $cells {
            set leakage [lindex [sta::instance_power $sta_inst $scene] 2]
            dict set census $vt $corner [expr {[dict get $census $vt $corner] + $leakage}]
        }
    }
    return $census
}

proc report_census {label census} {
    set total [tcl::mathop::+ {*}[lmap vt {R L SL} { dict get $census $vt count }]]
    foreach vt {R L SL} {
        dict with census $vt {
            puts [format "vt: %s: %-2s %6d cells (%4.1f%%) %9.2f um2, leakage %8.2f uW at TT, %8.2f uW at SS" $label \
                $vt $count [expr {100.0 * $count / $total}] $area [expr {$tt * 1e6}] [expr {$ss * 1e6}]]
        }
    }
}

# TIMING
proc pin_value {value} {
    if {[string is double -strict $value] && abs($value) < 1e20} { return $value }
    return untimed
}

# Worst setup slack of any path through the cell, or untimed.
proc cell_setup_slack {sta_inst} {
    set worst untimed
    foreach pin [get_pins -of_objects $sta_inst] {
        set slack [pin_value [get_property $pin slack_max]]
        if {$slack ne "untimed" && ($worst eq "untimed" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

proc latest_arrival {pin} {
    set latest untimed
    foreach value [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {
        set value [pin_value $value]
        if {$value ne "untimed" && ($latest eq "untimed" || $value > $latest)} { set latest $value }
    }
    return $latest
}

# Delay through the cell, from the latest input that is earlier than its latest output, or from the clock pin of a
# register.
proc cell_delay {sta_inst} {
    set inputs {}
    set clock untimed
    set output untimed
    foreach pin [get_pins -of_objects $sta_inst] {
        set arrival [latest_arrival $pin]
        if {$arrival eq "untimed"} continue
        if {[get_property $pin direction] eq "output"} {
            if {$output eq "untimed" || $arrival > $output} { set output $arrival }
        } elseif {[get_property $pin is_clock]} {
            set clock $arrival
        } else {
            lappend inputs $arrival
        }
    }
    set delay 0.0
    if {$output eq "untimed"} { return $delay }
    if {$clock ne "untimed"} { set inputs [list $clock] }
    foreach arrival $inputs {
        if {$arrival < $output} { set delay [expr {max($delay, $output - $arrival)}] }
    }
    return $delay
}

# Endpoints under a margin in some scenes, as a dict of "scene pin" to slack and the worst path's pins.
proc short_endpoints {side scenes margin} {
    set ends {}
    foreach scene $scenes {
        foreach path_end [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_full_name [$path_end pin]]
            set slack [get_property $path_end slack]
            dict set ends [list $scene $pin] [list $slack [[$path_end path] pins]]
        }
    }
    return $ends
}

proc db_name {sta_inst} {
    [sta::sta_to_db_inst $sta_inst] getName
}

# Swapped cells on a path, the swapped loads of the nets along it and the swapped drivers of the other inputs of its
# cells, up to the given depth. The timer carries the worst slew at a pin, so a slower side input slows the path too.
# Cells are named as the database names them, which keeps the escapes in a register's name.
proc swapped_along {pins depth} {
    set cells {}
    foreach pin $pins {
        set inst [$pin instance]
        if {[get_full_name $inst] eq ""} continue
        dict set cells [db_name $inst] $inst
        if {[get_property $pin direction] ne "output"} continue
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            if {[get_property $load direction] ne "input"} continue
            dict set cells [db_name [$load instance]] [$load instance]
        }
    }
    set front [dict values $cells]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach inst $front {
            foreach pin [get_pins -of_objects $inst] {
                if {[get_property $pin direction] ne "input"} continue
                foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
                    if {[get_property $driver direction] ne "output"} continue
                    set driver_inst [$driver instance]
                    if {[get_full_name $driver_inst] eq ""} continue
                    set name [db_name $driver_inst]
                    if {[dict exists $cells $name]} continue
                    dict set cells $name $driver_inst
                    lappend next $driver_inst
                }
            }
        }
        set front $next
    }
    lmap name [dict keys $cells] { if {[dict exists $::swapped $name]} { set name } else continue }
}

proc swap_to {name cell} {
    set inst [$::block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $cell]
}

proc undo {names} {
    foreach name $names {
        swap_to $name [dict get $::swapped $name]
        dict unset ::swapped $name
        dict set ::kept $name 1
    }
    llength $names
}

# Undo the swaps along the worst path of every endpoint that fell under the margin, until none is left or none of
# the short paths holds a swapped cell.
proc restore {side scenes margin start} {
    set restored 0
    for {set pass 0} {$pass < 50} {incr pass} {
        set names {}
        dict for {key record} [short_endpoints $side $scenes $margin] {
            lassign $record slack pins
            if {[dict exists $start $key] && $slack >= [lindex [dict get $start $key] 0] - 0.5} continue
            foreach depth {1 3} {
                set found [swapped_along $pins $depth]
                if {[llength $found]} break
            }
            lappend names {*}$found
        }
        set names [lsort -unique $names]
        if {![llength $names]} break
        incr restored [undo $names]
    }
    return $restored
}

# Pins over the slew or capacitance limit at SS, with the scan enable and test mode lifted as sign-off judges them.
proc electrical_violations {} {
    lift_test_cases
    set text [captured {report_check_types -max_slew -max_capacitance -violators -scenes func_ss}]
    follow_tree
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} { dict set pins $name 1 }
    }
    dict keys $pins
}

# STARTING POINT
set census_before [vt_census]
report_census before $census_before
report_scenes ${vt_output}_start_timing.rpt
set setup_start [short_endpoints max $setup_scenes $vt_setup_margin]
set hold_start [short_endpoints min $hold_scenes $vt_hold_margin]
set electrical_start [electrical_violations]
puts "vt: [dict size $setup_start] setup endpoints under $vt_setup_margin ps and [dict size $hold_start] hold endpoints\
    under $vt_hold_margin ps before the swaps, [llength $electrical_start] pins over the slew or load limit"

# CANDIDATES
# Clock tree cells, clock gates, hold buffers and port buffers keep their Vt. A cell belongs to the tree when one of
# its outputs carries a clock. Every buffer on a port net counts as a port buffer, as the ECO rounds keep it with
# set_dont_touch.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[get_property [sta::find_instance $name] is_buffer]} { dict set port_buffers $name 1 }
    }
}

set candidates {}
set skipped {}
set reasons {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master] || [vt_of [$master getName]] eq "R"} continue
    set name [$inst getName]
    set sta_inst [sta::find_instance $name]
    set clocked 0
    foreach pin [get_pins -of_objects $sta_inst] {
        if {[get_property $pin direction] eq "output" && [get_property $pin clocks] ne ""} { set clocked 1 }
    }
    if {$clocked || [string match ICG* [$master getName]]} {
        set reason "clock tree"
    } elseif {[regexp {^hold[0-9]+$} $name] || [string match HB* [$master getName]]} {
        set reason "hold buffers"
    } elseif {[dict exists $port_buffers $name]} {
        set reason "port buffers"
    } elseif {[$inst isDoNotTouch]} {
        set reason "dont_touch"
    } elseif {[[ord::get_db] findMaster [vt_twin [$master getName] R]] eq "NULL"} {
        set reason "no RVT twin"
    } else {
        set reason timing
        lappend candidates $name
    }
    dict set reasons $name $reason
    if {$reason ne "timing"} { dict incr skipped $reason }
}
puts "vt: [llength $candidates] LVT and SLVT cells to judge, kept: $skipped"

# SWAPS
# Each round takes a cell whose slack exceeds the margin by the given multiple of its extra delay, so that the cells
# swapped on one path in one round share its slack. Every cell of a round is judged on the timing before it, since
# each query after a swap would bring timing up to date again. An SLVT cell that can't go to RVT may still go to LVT.
set swapped {}
set kept {}
foreach multiple {8 4 2 1} {
    set moves {}
    foreach name $candidates {
        if {[dict exists $kept $name]} continue
        set master [[[$block findInst $name] getMaster] getName]
        set vt [vt_of $master]
        if {$vt eq "R"} continue
        set sta_inst [sta::find_instance $name]
        set slack [cell_setup_slack $sta_inst]
        set delay [cell_delay $sta_inst]
        set room [expr {$slack eq "untimed" ? 1e9 : ($slack - $vt_setup_margin) / $multiple}]
        if {$room >= $delay * [dict get $slowdown $vt:R]} {
            lappend moves $name $master R
        } elseif {$vt eq "SL" && $room >= $delay * [dict get $slowdown SL:L]} {
            lappend moves $name $master L
        }
    }
    set counts {R 0 L 0}
    foreach {name master target} $moves {
        if {![dict exists $swapped $name]} { dict set swapped $name $master }
        swap_to $name [vt_twin $master $target]
        dict incr counts $target
    }
    set restored [restore max $setup_scenes $vt_setup_margin $setup_start]
    puts "vt: round at $multiple times the extra delay: [dict get $counts R] to RVT, [dict get $counts L] to LVT,\
        $restored taken back for setup"
}

# HOLD, SLEW AND LOAD
set restored [restore min $hold_scenes $vt_hold_margin $hold_start]
puts "vt: $restored swaps taken back for hold"

for {set pass 0} {$pass < 10} {incr pass} {
    set names {}
    foreach name [electrical_violations] {
        if {$name in $electrical_start} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            if {[get_property $driver direction] ne "output" || [get_full_name [$driver instance]] eq ""} continue
            set inst [db_name [$driver instance]]
            if {[dict exists $swapped $inst]} { lappend names $inst }
        }
    }
    set names [lsort -unique $names]
    if {![llength $names]} break
    puts "vt: [undo $names] swaps taken back for slew or load"
}
set restored [restore max $setup_scenes $vt_setup_margin $setup_start]
puts "vt: $restored more swaps taken back for setup"

# RESULT
set census_after [vt_census]
report_census before $census_before
report_census after $census_after
set moves {}
dict for {name master} $swapped {
    dict incr moves "[vt_of $master] to [vt_of [[[$block findInst $name] getMaster] getName]]"
}
puts "vt: [dict size $swapped] cells swapped: $moves; [dict size $kept] swaps taken back"

# Leakage of the cells left in LVT and SLVT, by the reason that kept them.
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master] || [vt_of [$master getName]] eq "R"} continue
    lappend left [dict get $reasons [$inst getName]] [sta::find_instance [$inst getName]]
}
foreach corner {tt ss} {
    set scene [sta::find_scene func_$corner]
    set leakage {}
    set count {}
    foreach {reason sta_inst} $left {
        if {![dict exists $leakage $reason]} { dict set leakage $reason 0.0 }
        set value [lindex [sta::instance_power $sta_inst $scene] 2]
        dict set leakage $reason [expr {[dict get $leakage $reason] + $value}]
        dict incr count $reason
    }
    dict for {reason value} $leakage {
        puts [format "vt: left in LVT or SLVT, %s: %d cells, leakage %.2f uW at %s" $reason [dict get $count $reason] \
            [expr {$value * 1e6}] [string toupper $corner]]
    }
}
report_scenes ${vt_output}_end_timing.rpt

# A new miss, or a miss made worse, stops the flow.
set faults {}
dict for {key record} [short_endpoints max $setup_scenes $vt_setup_margin] {
    if {![dict exists $setup_start $key] || [lindex $record 0] < [lindex [dict get $setup_start $key] 0] - 0.5} {
        lappend faults "setup at [join $key] [lindex $record 0] ps"
    }
}
dict for {key record} [short_endpoints min $hold_scenes $vt_hold_margin] {
    if {![dict exists $hold_start $key] || [lindex $record 0] < [lindex [dict get $hold_start $key] 0] - 0.5} {
        lappend faults "hold at [join $key] [lindex $record 0] ps"
    }
}
foreach name [electrical_violations] {
    if {$name ni $electrical_start} { lappend faults "slew or load at $name" }
}
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] "\n"]
    error "vt: [llength $faults] endpoints or pins lost their margin"
}

# DATABASE
# Twins share footprint and pins, so the wires and their parasitics stay as they were.
write_db $vt_output.odb
file copy -force $vt_input.spef $vt_output.spef
