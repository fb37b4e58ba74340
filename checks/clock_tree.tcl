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

# Latency is taken on the bare tree, without the OCV derates of the constraints.
unset_timing_derate
set_propagated_clock [all_clocks]

# SINKS
# Every register clock pin and every clock pin of a macro (write clocks have no clock-to-output arc, so
# all_registers leaves them out), with the early and late arrival of the rising edge.
set sinks [all_registers -clock_pins]
foreach master $macro_masters {
    foreach inst [get_cells -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
                lappend sinks $pin
            }
        }
    }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "corner $corner parasitics $parasitics"
set counts {core_clk 0 ring_clk 0}
foreach pin $sinks {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] == 0} {
        error "clock tree: no clock reaches [get_full_name $pin]"
    }
    foreach clock $clocks {
        if {![dict exists $counts $clock]} {
            error "clock tree: [get_full_name $pin] is clocked by $clock"
        }
        dict incr counts $clock
        set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "sink"}]
        puts $report [format "%s %s %s %s %s" $kind $clock [get_full_name $pin] \
                          [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}
close $report
dict for {clock count} $counts {
    if {$count == 0} {
        error "clock tree: no sinks of $clock"
    }
}
