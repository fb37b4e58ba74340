source flow/settings.tcl
source flow/stage_checks.tcl
source flow/scenes.tcl

read_db $build_dir/5_feed.odb
define_modes
source $platform_dir/setRC.tcl
set_thread_count $thread_count

# FILL
# Every gap in every row is filled, as the kit's deck expects of a block. Decap cells are left out because their metal
# can break spacing to wires that are already routed.
filler_placement [lmap vt $cell_vts { string cat FILLER*_ASAP7_75t_$vt }]
global_connect
check_placement -verbose
check_supplies

# FINAL CHECKS
# Routing and antenna faults are counted here and judged by sign-off, which reads the GDS that this stage still writes.
route_check $build_dir/6_final_drc.rpt
set drc_report [open $build_dir/6_final_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report
set antenna_count [check_antennas -report_file $build_dir/6_final_antenna.rpt]
set wiring_count [wiring_faults]
puts "finish: $drc_count routing violations, $antenna_count antenna violations, $wiring_count wiring faults"

# DATABASE
# Extraction drops the router's patches from the database, so the database and DEF are written ahead of it.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# PARASITICS
# ASAP7 has a single set of extraction rules, so one SPEF serves every scene. Each scene reads it by name, since a
# plain read annotates only the first. Shorts that the router left would stop the extraction, and they are counted
# above, so it goes on past them.
define_process_corner -ext_model_index 0 X
extract_routed $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach scene [sta::scenes] {
    read_spef -corner [scene_name $scene] $build_dir/6_final.spef
}
follow_tree

# TIMING
report_scenes $build_dir/6_final_timing.rpt
foreach scene [sta::scenes] {
    set name [scene_name $scene]
    report_checks -path_delay max -scenes $name -group_path_count 5 -fields {fanout cap slew} -digits 1 \
        > $build_dir/6_final_${name}_setup.rpt
    report_checks -path_delay min -scenes $name -group_path_count 5 -fields {fanout cap slew} -digits 1 \
        > $build_dir/6_final_${name}_hold.rpt
}
set clocks [open $build_dir/6_final_clocks.rpt w]
puts $clocks [format "%-10s %-9s %9s %9s %9s %9s" scene clock earliest mean latest spread]
foreach mode {func shift} clock_names {{core_clk ring_clk} scan_clk} {
    set_mode $mode
    foreach corner $corners {
        foreach clock $clock_names {
            lassign [clock_spread $clock ${mode}_$corner] earliest mean latest
            puts $clocks [format "%-10s %-9s %9.1f %9.1f %9.1f %9.1f" ${mode}_$corner $clock $earliest $mean $latest \
                [expr {$latest - $earliest}]]
        }
    }
}
close $clocks
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_final_electrical.rpt
report_design_area

# GDS
# The cells' layout comes from the kit's GDS. The SRAMs have none and stay empty, as black boxes. The layer map puts
# pins on datatype 251, which the kit's deck reads, so no pin copy is made.
set tech_file $build_dir/klayout.lyt
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $cell_vts { lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_masters { lappend lef_files $platform_dir/lef/$macro.lef }
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $tech_file --lef-files {*}$lef_files --reference-dir $build_dir >@ stdout 2>@ stderr
set cell_gds [lmap vt $cell_vts { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) [join [lmap macro $macro_masters { string cat ^$macro\$ }] |]
exec klayout -zz -rd design_name=$design_top -rd in_def=$build_dir/6_final.def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd out_file=$build_dir/6_final.gds -rd tech_file=$tech_file -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
