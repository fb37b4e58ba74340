source flow/settings.tcl
source flow/libraries.tcl
source flow/stage_checks.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
check_constrained

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# OUTLINE
# The L is the box less its northeast quarter, so it holds three quarters of the box.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_area [expr {($macro_area + $cell_area) / $start_utilization}]
set box_height [expr {sqrt($l_area / 0.75 / $box_aspect)}]
set box_width [expr {$box_height * $box_aspect}]

# The chip has placed release 1.2's outline, so a later netlist keeps it, and its utilization follows.
if {[info exists frozen_box]} {
    lassign $frozen_box box_width box_height
    set utilization [expr {($macro_area + $cell_area) / (0.75 * $box_width * $box_height)}]
    puts [format "floorplan: outline frozen at %.3f x %.3f um, starting utilization %.1f%%" \
              $box_width $box_height [expr {100 * $utilization}]]
    if {$utilization > $max_start_utilization} {
        error [format "floorplan: %.1f%% of the frozen L is taken, more than %.0f%%" \
                   [expr {100 * $utilization}] [expr {100 * $max_start_utilization}]]
    }
}

set site_width 0.054
set row_height 0.27
set shadow_width [microns [[[ord::get_db] findMaster $shadow_master] getWidth]]
set shadow_height [microns [[[ord::get_db] findMaster $shadow_master] getHeight]]
set pair_width [snap [expr {2 * $shadow_width + $bank_channel}] $site_width]
set row_length [expr {8 * $pair_width}]

# The shadow row must fit the long leg with the pin strip at its west end.
if {[info exists frozen_box]} {
    if {$box_width < $row_length + $west_strip_min + 2 * $core_margin} {
        error "floorplan: the frozen outline does not hold the shadow row and the pin strip"
    }
} elseif {$box_width < $row_length + $west_strip_min + 2 * $core_margin} {
    set box_width [expr {$row_length + $west_strip_min + 2 * $core_margin}]
    set box_height [expr {$l_area / 0.75 / $box_width}]
}
# The north leg must hold the prior store, two macros high.
set prior_height [microns [[[ord::get_db] findMaster $prior_master] getHeight]]
set north_leg_min [expr {2 * ($prior_height + $nw_macro_margin + $core_margin) + $nw_macro_gap}]
if {$box_height < 2 * $north_leg_min} {
    if {[info exists frozen_box]} { error "floorplan: the frozen outline's north leg does not hold the prior store" }
    set box_height [expr {2 * $north_leg_min}]
}
set box_width [snap $box_width [expr {2 * $site_width}]]
set box_height [snap $box_height [expr {4 * $row_height}]]
set notch_x [expr {$box_width / 2}]
set notch_y [expr {$box_height / 2}]
set outline [list 0 0 $box_width 0 $box_width $notch_y $notch_x $notch_y $notch_x $box_height 0 $box_height]
puts [format "floorplan: macros %.0f um2, cells %.0f um2, L %.0f um2, box %.3f x %.3f um" \
          $macro_area $cell_area [expr {0.75 * $box_width * $box_height}] $box_width $box_height]

# The core keeps a margin inside every edge, the notch included, so that the outer rails keep their vias.
set m $core_margin
set core_outline [list $m $m [expr {$box_width - $m}] $m [expr {$box_width - $m}] [expr {$notch_y - $m}] \
                      [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$box_height - $m}] \
                      $m [expr {$box_height - $m}]]
initialize_floorplan -die_area $outline -core_area $core_outline -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
proc instances_of {master_name} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set inst
    }
}
proc index_key {inst} {
    set name [$inst getName]
    set bank [lindex [regexp -all -inline {\d+} $name] 0]
    set half [expr {[string match $::low_half_pattern $name] ? 0 : 1}]
    format %04d.%d [expr {$bank eq "" ? 0 : $bank}] $half
}

set shadows [instances_of $shadow_master]
if {[llength $shadows] != 16} {
    error "floorplan: expected 16 $shadow_master macros, found [llength $shadows]"
}
set shadows [lsort -command {apply {{a b} { string compare [index_key $a] [index_key $b] }}} $shadows]

# Bank pairs stand east of the pin strip, flush with the south and east edges of the core. The low half is mirrored so that the pins of both halves face the channel between them.
set row_x [expr {$box_width - $core_margin - $row_length}]
for {set bank 0} {$bank < 8} {incr bank} {
    set low [lindex $shadows [expr {2 * $bank}]]
    set high [lindex $shadows [expr {2 * $bank + 1}]]
    set pair_x [expr {$row_x + $bank * $pair_width}]
    set high_x [expr {$pair_x + $pair_width - $shadow_width}]
    place_macro -macro_name [$low getName] -location [list $pair_x $core_margin] -orientation MY -exact
    place_macro -macro_name [$high getName] -location [list $high_x $core_margin] -orientation R0 -exact
}

# Prior store in the northwest, and the strobe and tracker stores east of it, all with their pins towards the hub.
set priors [lsort -command {apply {{a b} { string compare [index_key $a] [index_key $b] }}} [instances_of $prior_master]]
set prior_width [microns [[[ord::get_db] findMaster $prior_master] getWidth]]
set y [snap [expr {$notch_y + $nw_macro_margin}] $macro_grid_y]
foreach prior $priors {
    place_macro -macro_name [$prior getName] -location [list [expr {$core_margin + $nw_macro_margin}] $y] -orientation MY -exact
    set y [snap [expr {$y + $prior_height + $nw_macro_gap}] $macro_grid_y]
}

set regfile_height [microns [[[ord::get_db] findMaster $regfile_master] getHeight]]
set regfile_x [snap [expr {$core_margin + $nw_macro_margin + $prior_width + $nw_column_gap}] $site_width]
set y [snap [expr {$notch_y + $nw_macro_margin + ($prior_height - $regfile_height) / 2}] $macro_grid_y]
foreach pattern [list $strobe_pattern $tracker_pattern] {
    set found {}
    foreach inst [instances_of $regfile_master] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "floorplan: $pattern matches [llength $found] $regfile_master macros"
    }
    place_macro -macro_name [[lindex $found 0] getName] -location [list $regfile_x $y] -orientation MY -exact
    set y [snap [expr {$y + $prior_height + $nw_macro_gap}] $macro_grid_y]
}

# The log sits in the southwest beside the ring node, pins towards it.
set logs [instances_of $log_master]
if {[llength $logs] != 1} {
    error "floorplan: expected one $log_master, found [llength $logs]"
}
lassign $log_location log_x log_y
place_macro -macro_name [[lindex $logs 0] getName] \
    -location [list [snap $log_x $site_width] [snap $log_y $macro_grid_y]] -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
check_macros

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Global placement put the bank read multiplexer, whose inputs come from all eight banks, at their centre of gravity,
# which is the bottom of the middle bank channels. Its wires then ran across the macros on the few horizontal tracks
# above them, and global routing overflowed there. Soft blockages keep global placement out of the channels, so the
# banks' registers and logic stand above their channel mouths, and only repair buffers enter the channels.
foreach {low high} $shadows {
    set low_box [$low getBBox]
    set high_box [$high getBBox]
    set channel [odb::dbBlockage_create $block [expr {[$low_box xMax] + $halo}] [$low_box yMin] \
        [expr {[$high_box xMin] - $halo}] [$low_box yMax]]
    $channel setSoft
}

# The buses turn the inside corner over M5 to M7, so global placement leaves the cells below them to repair and
# legalization, on both sides of the corner. The write buses leave the notch's south edge east of the corner, and with
# the keep-out on its west side alone every router marker of route-38's last ECO round lay within 8 um east of it.
set corner [expr {round($corner_keepout * $dbu)}]
set corner_x [expr {round(($notch_x - $core_margin) * $dbu)}]
set corner_y [expr {round(($notch_y - $core_margin) * $dbu)}]
set sparse [odb::dbBlockage_create $block [expr {$corner_x - $corner}] [expr {$corner_y - $corner}] \
                [expr {$corner_x + $corner}] $corner_y]
$sparse setSoft

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source flow/pins.tcl

# POWER
source flow/power.tcl
check_supplies

# PIN COLUMNS
# A macro's signal pins are 24 nm squares on its edge, 24 nm from the ends of its own M4 supply stripes. A via dropped
# from M5 onto such a pin leaves too little end-of-line space to the stripe (the router did that once at the log), so
# M5 is kept off every pin column, and the pins are entered on M4 from outside the macro. The grid is built first, so
# that no strap is cut for it.
set m5 [[ord::get_db_tech] findLayer M5]
set column_margin [expr {round($pin_column_margin * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set boxes {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    if {$x_max - $x_min > 2 * $column_margin} {
        error "floorplan: the signal pins of [$inst getName] do not stand in one column"
    }
    odb::dbObstruction_create $block $m5 [expr {$x_min - $column_margin}] $y_min \
        [expr {$x_max + $column_margin}] $y_max
}

# SCAN FLOPS
source flow/scan_swap.tcl

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
