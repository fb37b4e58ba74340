source flow/settings.tcl
source flow/stage_checks.tcl
source flow/scenes.tcl

read_db $build_dir/4_cts.odb
define_modes
source $platform_dir/setRC.tcl
# Hold is repaired on estimates that follow the extraction rules, slew and setup on the platform's layer values. On
# global routes without the rules, the registers' clock at FF came 27 ps later than extracted on average, and up to
# 60 ps later behind long gated branches, so hold repair mended 700 ends that routing met, with 3,913 buffers, of which
# the routed design needed 38 (route-35). With the rules for every repair, the slew and setup repairs, whose margins
# were set on the layer values, left 122 pins over the slew limit and -29.7 ps of setup at SS once routed (route-36),
# against 44 pins and +25.1 ps on the layer values (route-37).
set extraction_rules $platform_dir/rcx_patterns.rules
set_thread_count $thread_count
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
estimate_parasitics -placement
follow_tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
# The platform keeps a quarter of every layer back for the detailed router. At that reserve the mouths of the bank
# channels overflow (1,222 nets over 1,023 tracks beside bank 3), while at a tenth every edge stays within its free
# tracks. The route must end without overflow, or the stage stops here.
set_global_routing_layer_adjustment [join $signal_layers -] 0.10
global_route -congestion_report_file $build_dir/5_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Wires on global routes still come out longer once extracted, most of all where the router detours below the notch,
# so 35% of each slew and load limit is kept in hand (with a fifth, 9 pins at SS were over the limit once extracted in
# route-14). Setup repair adds buffers of its own, so the limits are mended again after it.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
lift_test_cases
repair_design -slew_margin 35 -cap_margin 35
follow_tree
repair_timing -setup -setup_margin $setup_margin
estimate_from_rules $extraction_rules
estimate_parasitics -global_routing
# The tree stage mended only the ends that missed, on estimates too rough for a margin. The 10 ps kept in hand for
# sign-off are kept here, where estimates come within a few picoseconds of extraction, so that the ECO stage has little
# left to mend. Ends that meet the margin are not padded further.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin {*}[hold_without_padding]
estimate_from_layers
estimate_parasitics -global_routing
lift_test_cases
repair_design -slew_margin 35 -cap_margin 35
follow_tree
detailed_placement

# GLOBAL ROUTE AGAIN
# The incremental update after the repairs started from an overflow of 23,740 that the first route did not have, and
# stopped on congestion. A fresh route of the repaired netlist is judged instead. ROUTE_ALLOW_OVERFLOW=1 lets an overflow
# through to the detailed router, only to take a known-bad layout on to sign-off for diagnosis.
set overflow_option {}
if {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW)} {
    set overflow_option -allow_congestion
}
global_route {*}$overflow_option -congestion_report_file $build_dir/5_congestion_repaired.rpt
set added 0
set added_area 0.0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set master [$inst getMaster]
    set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr added
}
puts [format "route: repairs on global routes added %d cells, %.1f um2" $added $added_area]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ANTENNAS
# ASAP7's technology LEF has no antenna rules, so the check is expected to find nothing. It runs anyway, so that a
# kit update with rules would show.
set antenna_faults [check_antennas -report_file $build_dir/5_antenna.rpt]
if {$antenna_faults > 0} {
    repair_antennas -ratio_margin 30
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/5_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/5_antenna.rpt

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
