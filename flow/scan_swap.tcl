set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}

# Each plain flop becomes the scan flop of the same drive and threshold. SE goes to scan_en at once, and SI stays
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^(DFFHQNx[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> kind suffix]} continue
    set scan_kind [dict get $scan_flop_masters $kind]
    set scan_master [[ord::get_db] findMaster ${scan_kind}_$suffix]
    if {$scan_master eq "NULL"} {
        error "scan: no ${scan_kind}_$suffix"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    $inst rename ${name}__plain
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set plain [llength [lmap inst [$block getInsts] {
    if {![regexp {^(DFF|ASYNC)} [[$inst getMaster] getName]]} continue
    set inst
}]]
if {$plain} {
    error "scan: $plain flops have no scan twin"
}
puts "scan: $swapped flops swapped to scan flops"
global_connect
