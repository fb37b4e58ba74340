# Commands, options and bindings of laypnr that OpenROAD lacks or treats otherwise. The layout scripts in flow/ and
# checks/ reach them only through these procs, so another layout tool needs a new copy of this file and nothing else.

# TREE BUILDER
# Options that bound the skew and the slew of a tree. laypnr spends skew on timing unless it is bounded.
proc tree_bounds {skew slew} {
    set options {}
    if {$skew ne ""} { lappend options -max_skew $skew }
    if {$slew ne ""} { lappend options -max_slew $slew }
    return $options
}

# Option that keeps the builder from copying clock gates and muxes.
proc tree_without_gate_copies {} {
    return -no_gate_clones
}

# ESTIMATES
# Has wire estimates follow the extraction rules. Without them the tool prices wires by the platform's layer values,
# and on global routes it prices clock wires by their layers alone.
proc estimate_from_rules {rules} {
    set_estimate_model forecast
    set_extraction_rules_file $rules
}

# Has wire estimates take the layer values again, with the rules left loaded.
proc estimate_from_layers {} {
    set_estimate_model openroad
}

# HOLD REPAIR
# Option that mends only the ends under the hold margin. Without it the repair also pads ends that meet the margin
# narrowly, by up to 10 ps.
proc hold_without_padding {} {
    return -hold_missed_only
}

# ROUTER
# Checks the routed database without routing, and writes the markers to the report.
proc route_check {report} {
    detailed_route -check_only -output_drc $report -verbose 0
}

# Option that stops an incremental detailed route after the given seconds.
proc route_time_option {seconds} {
    list -droute_time_limit $seconds
}

# Mends the markers that a routed design still has, and returns the count left.
proc mend_route_markers {} {
    finish_route
}

# Opens and dangling wires that the router left, as a count.
proc wiring_faults {} {
    check_wiring
}

# EXTRACTION
# Shorts that the router left would stop the extraction. They are counted at the finish and judged by sign-off.
proc extract_routed {rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# BINDINGS
# laypnr returns scene handles from sta::scenes, and the die polygon's points as a Tcl list of {x y} pairs.
proc scene_name {scene} {
    $scene name
}

proc polygon_points {polygon} {
    lmap point [$polygon getPoints] {
        if {[llength $point] == 2} { set point } else { list [$point getX] [$point getY] }
    }
}
