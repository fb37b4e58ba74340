source flow/settings.tcl
source checks/corner_libraries.tcl

read_db $::env(CHECK_DB)
set_thread_count 4
source checks/parasitics.tcl

# With a tree built, the SDC counts port delays from the mean register arrival, as the sign-off reads it.
if {$::env(CHECK_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
} elseif {$::env(CHECK_CLOCKS) ne "ideal"} {
    error "hold budget: clocks are propagated or ideal, not $::env(CHECK_CLOCKS)"
}

# HOLD BUFFERS
# A hold buffer is a buffer that the hold repair inserted, which it names hold<N>, or an older buffer that it
# resized to a hold cell (HB*), which keeps its name.
proc is_hold_buffer {inst} {
    expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

set block [ord::get_db_block]
set square_microns [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set hold_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $square_microns}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_hold_buffer $inst]} {
        set hold_area [expr {$hold_area + $area}]
        lappend hold_buffers $inst
    }
}
if {$cell_area == 0} {
    error "hold budget: no standard cells in $::env(CHECK_DB)"
}

proc buffer_pins {inst} {
    set pins {}
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        dict lappend pins [get_property $pin direction] $pin
    }
    if {[llength [dict get $pins input]] != 1 || [llength [dict get $pins output]] != 1} {
        error "hold budget: [$inst getName] is not a buffer"
    }
    list [dict get $pins input] [dict get $pins output]
}

# A pin on a constant net or on no timed path has an infinite arrival or slack.
proc earliest_arrival {pin} {
    set rise [timed [get_property $pin arrival_min_rise]]
    set fall [timed [get_property $pin arrival_min_fall]]
    if {$rise eq "untimed"} { return $fall }
    if {$fall eq "untimed"} { return $rise }
    expr {min($rise, $fall)}
}

proc timed {value} {
    if {[string is double -strict $value] && abs($value) < 1e20} { return $value }
    return untimed
}

proc single_load {net} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} { lindex $loads 0 }
}

# STRINGS
# Buffers in a row, each the only load of the one before, form a string. A corner needs as many of its buffers
# as make up the amount by which the string's delay exceeds the hold slack through it.
set next_of {}
set has_previous {}
foreach inst $hold_buffers {
    set output [lindex [buffer_pins $inst] 1]
    set load [single_load [sta::sta_to_db_net [get_nets -of_objects $output]]]
    if {$load ne "" && [is_hold_buffer $load]} {
        dict set next_of [$inst getName] $load
        dict set has_previous [$load getName] 1
    }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "corner $corner mode $::env(CHECK_MODE) parasitics $parasitics clocks $::env(CHECK_CLOCKS)"
puts $report [format "area standard_cells %.3f hold_buffers %.3f count %d" $cell_area $hold_area [llength $hold_buffers]]
puts $report "hold_slack [timed [worst_slack -min]]"
foreach inst $hold_buffers {
    if {[dict exists $has_previous [$inst getName]]} continue
    set first $inst
    set count 0
    set area 0.0
    while 1 {
        incr count
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $square_microns}]
        if {![dict exists $next_of [$inst getName]]} break
        set inst [dict get $next_of [$inst getName]]
    }
    set input [lindex [buffer_pins $first] 0]
    set output [lindex [buffer_pins $inst] 1]
    set start [timed [earliest_arrival $input]]
    set end [timed [earliest_arrival $output]]
    set delay [expr {"untimed" in [list $start $end] ? "untimed" : $end - $start}]
    puts $report [format "string %s %d %.3f %s %s" [$first getName] $count $area $delay \
                      [timed [get_property $output slack_min]]]
}
close $report

report_checks -path_delay min -group_path_count 5 -digits 1
