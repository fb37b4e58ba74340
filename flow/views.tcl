source flow/settings.tcl
source flow/stage_checks.tcl

# LIBRARIES
# One corner a session, since with several loaded the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir
set lib_dir $platform_dir/lib/NLDM
set libraries {}
set cell_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt $cell_vts {
    foreach {group suffix} $cell_groups {
        lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_[string toupper $corner]_nldm_$suffix
    }
}
# The cell views go first, since the first file read sets the time unit and the macros' views are in ns.
lappend libraries {*}[lmap macro $macro_masters { string cat $lib_dir/$macro.lib }]
foreach file $libraries {
    read_liberty $file
}

read_db $build_dir/6_final.odb
source $platform_dir/setRC.tcl
set_thread_count $thread_count

# PARASITICS
# Shorts that the router left would stop the extraction. They are counted at the finish and judged by sign-off.
define_process_corner -ext_model_index 0 X
extract_routed $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design_top}_$corner.spef

# CONSTRAINTS WITHOUT DRIVERS
# The timing models are written from the SDC less its set_driving_cell lines. The driver would otherwise be counted
# into every input arc, and the top, which has its own drivers, would count it twice.
proc without_drivers {sdc_file copy} {
    set in [open $sdc_file]
    set lines [lsearch -all -inline -not -regexp [split [read $in] "\n"] {^\s*set_driving_cell\s}]
    close $in
    set out [open $copy w]
    puts $out [join $lines "\n"]
    close $out
    return $copy
}

set modes [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
foreach {mode sdc_file} $modes {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
    read_constraints [without_drivers $sdc_file $views_dir/${mode}_without_drivers.sdc]
}
foreach scene [sta::scenes] {
    read_spef -corner [scene_name $scene] $views_dir/${design_top}_$corner.spef
}
# Port delays count from the mean register arrival, so the constraints are read again behind the tree. Timing is
# brought up to date first, since its warnings about kit arcs would be taken for faults of the SDC.
report_tns
set ::clock_tree_built 1
foreach {mode sdc_file} $modes {
    set_mode $mode
    read_constraints $views_dir/${mode}_without_drivers.sdc
}

# TIMING MODELS
foreach {mode sdc_file} $modes {
    set_mode $mode
    write_timing_model -scene ${mode}_$corner -library_name ${design_top}_${mode}_$corner -cell_name $design_top \
        $views_dir/${design_top}_${mode}_$corner.lib
}

# ABSTRACT, NETLIST AND CONSTRAINTS
# These do not depend on the corner, so only the slow session writes them. The abstract blocks every layer up to M7
# over the die. The writer blocks the bounding box, which would take the controller's notch too, so each box becomes
# the L. M8 carries only the supply pins, and M9 stays free for the top's grid.
proc l_outline {box_file lef_file} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set points [join [lmap point [die_points] { lmap value $point { expr {$value / double($dbu)} } }]]
    set in [open $box_file]
    set text [read $in]
    close $in
    set obstructions [string first "  OBS" $text]
    set head [string range $text 0 [expr {$obstructions - 1}]]
    set tail [string range $text $obstructions end]
    set body {}
    foreach {match layer} [regexp -all -inline {LAYER (\S+) ;\s+RECT [^;]+;} $tail] {
        if {$layer in {M8 M9 Pad}} continue
        append body "    LAYER $layer ;\n      POLYGON $points ;\n"
    }
    set out [open $lef_file w]
    puts -nonewline $out "$head  OBS\n$body  END\n[string range $tail [string first "END $::design_top" $tail] end]"
    close $out
}

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.bbox.lef
    l_outline $views_dir/$design_top.bbox.lef $views_dir/$design_top.lef
    file delete $views_dir/$design_top.bbox.lef
    write_verilog $views_dir/$design_top.v
    foreach {mode sdc_file} $modes {
        file copy -force $sdc_file $views_dir/${design_top}_$mode.sdc
    }
}
