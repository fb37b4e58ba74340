source flow/settings.tcl
source flow/libraries.tcl
source flow/stage_checks.tcl

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_thread_count $thread_count
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFF* ASYNC*}

# GLOBAL PLACEMENT
# Routability-driven placement spreads cells out of spots that global routing would crowd.
global_placement -timing_driven -routability_driven -density $place_density

# The clock muxes at the roots of the core and ring trees go to their clock pins, where the trees start.
foreach clock_port {core_clk ring_clk} {
    set bterm [$block findBTerm $clock_port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set roots [lsort -unique [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]]
    if {[llength $roots] != 1} {
        error "place: $clock_port drives [llength $roots] cells, expected its clock mux alone"
    }
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, [$pin_box yMin]))}]
    [lindex $roots 0] setLocation $x $y
}

# SCAN CHAINS
source flow/scan_stitch.tcl
global_connect
check_constrained

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_macros
check_supplies

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -violators

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
