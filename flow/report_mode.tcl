source flow/settings.tcl
source flow/libraries.tcl
source flow/stage_checks.tcl

read_db $build_dir/3_place.odb
read_constraints $::env(SDC_MODE)
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
check_constrained

estimate_parasitics -placement
puts "mode $::env(MODE)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/3_place_$::env(MODE)_paths.rpt
