# Every stage stops on these faults instead of carrying them forward.

proc read_constraints {sdc_file} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc_file} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {$failed} {
        error "constraints: $sdc_file failed: $message"
    }
    set faults [lsearch -all -inline -regexp [split $text "\n"] {WARNING|ERROR}]
    if {[llength $faults]} {
        error "constraints: $sdc_file names objects that do not exist or does nothing ([llength $faults] messages)"
    }
}

proc check_constrained {} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [string trim [utl::redirectStringEnd]]
    if {$text ne ""} {
        puts $text
        error "constraints: unconstrained endpoints, unclocked registers or loops remain"
    }
}

proc point_in_polygon {x y points} {
    set inside 0
    set count [llength $points]
    for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
        lassign [lindex $points $i] xi yi
        lassign [lindex $points $j] xj yj
        if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / double($yj - $yi) + $xi} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

proc die_points {} {
    set block [ord::get_db_block]
    set polygon [$block getDieAreaPolygon]
    return [polygon_points $polygon]
}

proc check_macros {} {
    set block [ord::get_db_block]
    set points [die_points]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $corners x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        set probe [list [expr {$x0 + 1}] [expr {$y0 + 1}] [expr {$x1 - 1}] [expr {$y0 + 1}] \
                        [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x0 + 1}] [expr {$y1 - 1}]]
        foreach {x y} $probe {
            if {![point_in_polygon $x $y $points]} {
                lappend faults "$name lies outside the die"
                break
            }
        }
        foreach point $points {
            lassign $point x y
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                lappend faults "$name covers a corner of the die"
                break
            }
        }
        foreach {other other_box} $boxes {
            lassign $other_box u0 v0 u1 v1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $corners
    }
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "macros: [llength $faults] illegal placements"
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] "\n"]
        error "supplies: [llength $faults] supply pins are not on a supply net"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
