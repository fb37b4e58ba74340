proc ports_in_order {patterns} {
    set block [ord::get_db_block]
    set ports {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $ports} {
                regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
                lappend group [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
            }
        }
        foreach entry [lsort -index 1 -integer [lsort -index 0 $group]] {
            lappend ports [lindex $entry 2]
        }
    }
    if {![llength $ports]} {
        error "pins: nothing matches $patterns"
    }
    return $ports
}

# Pins go on the routing tracks of their layer, spread evenly over a stretch of one edge. Each pin lies wholly
# inside the die, so that none reaches into the notch. The edge is named by the way it faces.
proc place_on_edge {ports layer facing position from to} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set depth $::pin_depth
    if {$facing in {north south}} {
        set tracks [$grid getGridX]
        set size [list $width $depth]
        set position [expr {$facing eq "north" ? $position - $depth / 2 : $position + $depth / 2}]
    } else {
        set tracks [$grid getGridY]
        set size [list $depth $width]
        set position [expr {$facing eq "east" ? $position - $depth / 2 : $position + $depth / 2}]
    }
    set low [expr {round($from * $dbu)}]
    set high [expr {round($to * $dbu)}]
    set free {}
    foreach track $tracks {
        if {$track >= $low && $track <= $high} { lappend free $track }
    }
    set count [llength $ports]
    if {$count > [llength $free] / 2} {
        error "pins: [llength $free] tracks on the $facing edge from $from to $to um for $count pins"
    }
    set step [expr {double([llength $free]) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {[lindex $free [expr {int(($i + 0.5) * $step)}]] / double($dbu)}]
        if {$facing in {north south}} {
            set location [list $along $position]
        } else {
            set location [list $position $along]
        }
        place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -pin_size $size
    }
}

set horizontal $pin_layer_on_horizontal_edge
set vertical $pin_layer_on_vertical_edge
set margin $pin_corner_margin

# Notch, south side: write channels, with the core clock and reset nearest the inside corner
place_on_edge [ports_in_order {core_clk core_rst_n axi_aw* axi_b* axi_w*}] $horizontal north $notch_y \
    [expr {$notch_x + $margin}] [expr {$box_width - $margin}]

# Notch, west side: read channels
place_on_edge [ports_in_order {axi_ar* axi_r*}] $vertical east $notch_x \
    [expr {$notch_y + $margin}] [expr {$box_height - $margin}]

# North: throttle, on the west half near the notch
place_on_edge [ports_in_order {throttle}] $horizontal north $box_height \
    [expr {$notch_x - 30}] [expr {$notch_x - $margin}]

# South, west end: fail stream and ring output, in the strip beside the shadow row
place_on_edge [ports_in_order {fail_* ring_out_*}] $horizontal south 0 $margin [expr {$row_x - $margin}]

# West, south half: ring input and clocks, then the test ports
place_on_edge [ports_in_order {ring_in_* ring_clk ring_rst_n scan_clk test_mode scan_en scan_in* scan_out*}] \
    $vertical west 0 $margin [expr {$notch_y - $margin}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "pins: no edge for [join [lrange $unplaced 0 9]]"
}
