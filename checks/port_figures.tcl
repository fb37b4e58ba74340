# Clock, arrival and required time of every constrained path stored at a port for one scene, in ps. The timer
# keeps every scene's paths at the pin, so each is told by the scene named in its tag (index, scene, transition
# and side, clock, clock edge). A path with an infinite required time ends on no check.
proc port_paths {port scene side} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set found {}
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) [v^]} [$path tag] -> path_scene clock]} continue
            if {$path_scene ne $scene} continue
            set required [sta::time_sta_ui [$path required]]
            if {abs($required) > 1e20} continue
            lappend found [list $clock [sta::time_sta_ui [$path arrival]] $required]
        }
        $paths finish
    }
    return $found
}

# Worst path of a list by one of its times: the field index and lsort's order.
proc worst_path {paths index order} {
    if {![llength $paths]} { return {} }
    lindex [lsort -real -$order -index $index $paths] 0
}

# One line a port. An input gives its setup time before the capturing edge (the next edge of its clock) and its hold
# time after the launching edge; an output gives its latest and earliest arrival after the launching edge. Every
# figure counts from the clock's edge at the clock port, so it does not depend on the port's own input delay.
proc write_port_figures {out scene input_patterns output_patterns} {
    sta::find_requireds
    foreach port [get_ports $input_patterns] {
        if {[get_property $port direction] ne "input"} continue
        set clock none
        set setup untimed
        set hold untimed
        set latest [worst_path [port_paths $port $scene max] 2 increasing]
        if {[llength $latest]} {
            lassign $latest clock arrival required
            set setup [format %.3f [expr {[get_property [get_clocks $clock] period] - $required}]]
        }
        set earliest [worst_path [port_paths $port $scene min] 2 decreasing]
        if {[llength $earliest]} {
            set hold [format %.3f [lindex $earliest 2]]
        }
        puts $out "input [get_full_name $port] $clock setup $setup hold $hold"
    }
    foreach port [get_ports $output_patterns] {
        if {[get_property $port direction] ne "output"} continue
        set clock none
        set late untimed
        set early untimed
        set latest [worst_path [port_paths $port $scene max] 1 decreasing]
        if {[llength $latest]} {
            lassign $latest clock late
            set late [format %.3f $late]
        }
        set earliest [worst_path [port_paths $port $scene min] 1 increasing]
        if {[llength $earliest]} {
            set early [format %.3f [lindex $earliest 1]]
        }
        puts $out "output [get_full_name $port] $clock late $late early $early"
    }
}
