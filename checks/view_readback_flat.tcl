source flow/settings.tcl
source checks/port_figures.tcl

# LIBRARIES
# One corner a session, with a scene for each mode, as the views were written.
set corner $::env(CHECK_CORNER)
set lib_dir $platform_dir/lib/NLDM
set libraries {}
set cell_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt $cell_vts {
    foreach {group suffix} $cell_groups {
        lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_[string toupper $corner]_nldm_$suffix
    }
}
lappend libraries {*}[lmap macro $macro_masters { string cat $lib_dir/$macro.lib }]
foreach file $libraries {
    read_liberty $file
}

read_db $::env(CHECK_DB)
set_thread_count 4

set modes $::env(CHECK_MODES)
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}

# PARASITICS
# A SPEF of another layout leaves most nets bare. Only tie cells and unloaded outputs may stay without parasitics.
foreach scene [sta::scenes] {
    read_spef -corner [scene_name $scene] $::env(CHECK_PARASITICS)
}
utl::redirectStringBegin
report_parasitic_annotation
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    error "view readback: no count of unannotated drivers after reading $::env(CHECK_PARASITICS)"
}
set nets [llength [[ord::get_db_block] getNets]]
if {$bare > 0.01 * $nets} {
    error "view readback: $bare drivers of $nets nets have no parasitics in $::env(CHECK_PARASITICS)"
}

# CONSTRAINTS
# With the tree built, the SDC counts port delays from the mean register arrival, as sign-off reads it.
set ::clock_tree_built 1
foreach mode $modes {
    set_mode $mode
    read_sdc $::env(CHECK_SDC_[string toupper $mode])
    set_propagated_clock [all_clocks]
}

# FIGURES
foreach mode $modes {
    set_mode $mode
    set report [open $::env(CHECK_OUT)/flat_${mode}_$corner.rpt w]
    puts $report "mode $mode corner $corner source flat"
    write_port_figures $report ${mode}_$corner $::env(CHECK_INPUTS) $::env(CHECK_OUTPUTS)
    close $report
}
