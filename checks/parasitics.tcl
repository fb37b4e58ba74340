# A routed database is timed with the corner's extracted SPEF. A placed one can only be estimated, and the
# check says so in its report.
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "placement"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} elseif {[file isfile $parasitics]} {
    read_spef $parasitics

    # A SPEF of another layout leaves most nets bare and times them far too fast. Only tie cells and unloaded
    # outputs are expected to stay without parasitics, which is well under 1% of the nets.
    utl::redirectStringBegin
    report_parasitic_annotation
    set annotation [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
        error "checks: no count of unannotated drivers after reading $parasitics"
    }
    set nets [llength [[ord::get_db_block] getNets]]
    if {$bare > 0.01 * $nets} {
        error "checks: $bare drivers of $nets nets have no parasitics in $parasitics"
    }
} else {
    error "checks: no parasitics $parasitics"
}
