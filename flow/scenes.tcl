# CORNERS
# Setup is closed at SS and hold at SS, TT and FF, in both modes. Each corner reads the cell views that sign-off reads,
# and the macros' single views serve all three. The database must be read before the modes.
set lib_dir $platform_dir/lib/NLDM
set corners {ss tt ff}
set cell_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set macro_libraries [lmap macro $macro_masters { string cat $lib_dir/$macro.lib }]
foreach corner $corners {
    set libraries($corner) $macro_libraries
    foreach vt $cell_vts {
        foreach {group suffix} $cell_groups {
            set file $lib_dir/asap7sc7p5t_${group}_${vt}VT_[string toupper $corner]_nldm_$suffix
            read_liberty $file
            lappend libraries($corner) $file
        }
    }
}
foreach file $macro_libraries {
    read_liberty $file
}

# CELLS
# Placement bars the same cells. The HB delay cells are freed, since they give more delay for their area than any
# buffer. Sizing then also takes them, and one ended up driving a net of 100 um (0.87 ns of slew at SS). With them
# barred outside hold repair, the router left 812 markers in the bank channels where it had left 58.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFF* ASYNC*}
set hold_cells {HB*xp67_ASAP7*}

# MODES
proc define_mode {mode sdc_file} {
    set_mode $mode
    foreach corner $::corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::libraries($corner)
    }
    read_constraints $sdc_file
}

proc define_modes {} {
    define_mode func $::env(SDC_FUNC)
    define_mode shift $::env(SDC_SHIFT)
    set_mode func
}

# Port delays count from the mean register arrival once a tree exists, so both modes are read again with the tree's
# wires annotated. The first timing update warns about kit arcs, which read_constraints would take for faults of the
# SDC, so timing is brought up to date before.
proc follow_tree {} {
    report_tns
    set ::clock_tree_built 1
    foreach {mode sdc_file} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
        set_mode $mode
        read_constraints $sdc_file
    }
    set_mode func
}

# The scan enable and test mode are constants in both modes, so the timer gives their nets no slew and repairs pass
# them by. Sign-off judges their slew all the same, so the case values are lifted while slew is mended, and follow_tree
# sets them again.
proc lift_test_cases {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_mode func
}

# SCENE REPORTS
proc captured {command} {
    utl::redirectStringBegin
    uplevel 1 $command
    utl::redirectStringEnd
}

# Worst and total negative slack of one side in one scene.
proc scene_slack {scene side} {
    set worst ""
    foreach line [split [captured [list report_checks -path_delay $side -scenes $scene -format slack_only]] "\n"] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+)$} $line -> slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    set total 0.0
    set text [captured [list report_checks -path_delay $side -scenes $scene -format end -slack_max 0 \
                            -group_path_count 1000000 -endpoint_path_count 1]]
    foreach line [split $text "\n"] {
        if {[regexp {(-[0-9]+\.[0-9]+) \(VIOLATED\)} $line -> slack]} { set total [expr {$total + $slack}] }
    }
    list $worst $total
}

# Earliest, mean and latest rising arrival of the registers of one clock in one scene, macros and clock gates aside.
proc clock_spread {clock scene} {
    set head "($clock ^) r "
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [get_property $cell is_clock_gate]} continue
        set text [captured [list report_arrival -scene $scene -digits 2 $pin]]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend arrivals $late
        }
    }
    if {![llength $arrivals]} { return {} }
    set arrivals [lsort -real $arrivals]
    list [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]
}

proc report_scenes {file} {
    set out [open $file w]
    puts $out [format "%-10s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene [sta::scenes] {
        set name [scene_name $scene]
        lassign [scene_slack $name max] setup_wns setup_tns
        lassign [scene_slack $name min] hold_wns hold_tns
        puts $out [format "%-10s %10s %10.1f %10s %10.1f" $name $setup_wns $setup_tns $hold_wns $hold_tns]
    }
    close $out
    set in [open $file]
    puts [string trim [read $in]]
    close $in
}
