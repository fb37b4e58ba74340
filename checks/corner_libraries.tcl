# One corner a session, as sign-off times them. The macros have a single view, which serves every corner.
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
    error "checks: corner $corner is not SS, TT or FF"
}
set lib_dir $platform_dir/lib/NLDM
foreach vt $cell_vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set pattern $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib*
        set files [glob -nocomplain $pattern]
        if {[llength $files] != 1} {
            error "checks: [llength $files] files match $pattern"
        }
        read_liberty [lindex $files 0]
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
