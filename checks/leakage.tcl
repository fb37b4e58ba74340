source flow/settings.tcl
source checks/corner_libraries.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set square_microns [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set scene [sta::cmd_scene]

# CELLS BY VT
# Leakage does not depend on the clocks, so no constraints are read. Taps and fill have no function and are left out.
set groups {R L SL macros}
foreach group $groups {
    set count($group) 0
    set area($group) 0.0
    set leakage($group) 0.0
}
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} {
        incr physical
        continue
    }
    if {[$master isBlock]} {
        set group macros
    } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> group]} {
        error "leakage: [$inst getName] is a $cell, neither a standard cell in R, L or SL nor a macro"
    }
    set sta_inst [sta::find_instance [$inst getName]]
    if {[$sta_inst liberty_cell] eq "NULL"} {
        error "leakage: no view of $cell at $corner"
    }
    incr count($group)
    set area($group) [expr {$area($group) + [$master getWidth] * [$master getHeight] / $square_microns}]
    set leakage($group) [expr {$leakage($group) + [lindex [sta::instance_power $sta_inst $scene] 2]}]
}

# REPORT
set cells [expr {$count(R) + $count(L) + $count(SL)}]
if {$cells == 0} {
    error "leakage: no standard cells in $::env(CHECK_DB)"
}
set cell_leakage [expr {$leakage(R) + $leakage(L) + $leakage(SL)}]
set report [open $::env(CHECK_REPORT) w]
puts $report "leakage at $corner of $::env(CHECK_DB)"
puts $report [format "%-8s %7s %6s %11s %12s %6s" vt cells share area_um2 leakage_uw share]
foreach group {R L SL} {
    puts $report [format "%-8s %7d %5.1f%% %11.2f %12.3f %5.1f%%" $group $count($group) \
        [expr {100.0 * $count($group) / $cells}] $area($group) [expr {$leakage($group) * 1e6}] \
        [expr {$cell_leakage > 0 ? 100.0 * $leakage($group) / $cell_leakage : 0.0}]]
}
puts $report [format "%-8s %7d %6s %11.2f %12.3f" cells $cells "" \
    [expr {$area(R) + $area(L) + $area(SL)}] [expr {$cell_leakage * 1e6}]]
puts $report [format "%-8s %7d %6s %11.2f %12.3f" macros $count(macros) "" $area(macros) \
    [expr {$leakage(macros) * 1e6}]]
puts $report "$physical tap, fill and decap cells left out"
close $report
set in [open $::env(CHECK_REPORT)]
puts [string trim [read $in]]
close $in
