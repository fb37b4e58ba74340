source flow/settings.tcl
source flow/stage_checks.tcl
source flow/scenes.tcl

read_db $build_dir/3_place.odb
define_mode func $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_thread_count $thread_count
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ROOTS
# Each clock pin feeds only its mux, and the tree starts at the mux output.
set root_clocks {}
foreach port {core_clk ring_clk} {
    set mux [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} { dict set root_clocks [[$iterm getNet] getName] $port }
    }
}

proc is_buffer {inst} {
    get_property [sta::find_instance [$inst getName]] is_buffer
}

proc is_repeater {inst} {
    expr {[is_buffer $inst] || [get_property [sta::find_instance [$inst getName]] is_inverter]}
}

proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PORT BUFFERS
# Sign-off wants nothing but a buffer behind every switching input and ahead of every output, so each input whose
# loads are not all buffers gets one beside its pin, and so does each output driven by logic (the scan_out gates).
# The tap valid and ready inputs reach gates ahead of their registers. Setup repair may take a few out again (20 ports
# in one run), and the ECO stage puts them back. Keeping them with set_dont_touch here cost 40 ps of setup at global
# route in another run.
set buffered_inputs 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {core_clk ring_clk scan_clk}} continue
    set loads [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $loads] && [lsearch -exact [lmap inst $loads { is_buffer $inst }] 0] < 0} continue
    lassign [box_center [$bterm getBBox]] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_buffer_$buffered_inputs -net_name port_net_$buffered_inputs
    incr buffered_inputs
}
set buffered_outputs 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] in {POWER GROUND}} continue
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
    if {[llength $drivers] != 1 || [is_repeater [lindex $drivers 0]]} continue
    lassign [box_center [$bterm getBBox]] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_output_buffer_$buffered_outputs -net_name port_output_net_$buffered_outputs
    incr buffered_outputs
}
detailed_placement
puts "cts: $buffered_inputs input ports and $buffered_outputs output ports buffered"

# MACRO CLOCK PINS
# Every macro clock pin has a clock gate of its own, and the tree builder would give the gates and their SRAMs a tree
# of their own, clocked well before the registers. The gates' clock pins are taken off here, and each gate is hung on
# the register tree once it is built.
# The wrappers instantiate ICGx2 in RVT, which drives the 25 fF macro clock pin with 217 ps of slew at SS and 134 ps at
# TT against the limit of 60 ps, about 119 ps after its clock. Each gate takes the ICGx8DC in SLVT instead, 32 ps and
# 42 ps of slew at SS in the library's tables, close to the BUFx12 SLVT feed buffer that the pin had before the gates.
set macro_gate_master ICGx8DC_ASAP7_75t_SL
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
        set net [$iterm getNet]
        set gate ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} { set gate [$load getInst] }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
        }
        set clock_pin [$gate findITerm CLK]
        set root_name [[$clock_pin getNet] getName]
        if {![dict exists $root_clocks $root_name]} {
            error "cts: clock gate [$gate getName] is not fed from a clock root"
        }
        replace_cell [$gate getName] $macro_gate_master
        lappend macro_gates $gate $iterm $root_name
        $clock_pin disconnect
    }
}
puts "cts: [expr {[llength $macro_gates] / 3}] macro clock gates taken off the tree and made $macro_gate_master"

# CLOCK TREE
# The platform prices clock wire at 51 ohm/um. The tree is routed on M4 to M7, so M5's figures are used.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL {*}[tree_bounds 60 50]

# The builder also buffers the short net from each clock pin to its mux, as a tree of its own. Those buffers only add
# latency, so they are taken out again.
set root_buffers {}
foreach port {core_clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    while {[llength [$net getITerms]] == 1 && [is_buffer [[lindex [$net getITerms] 0] getInst]]} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        lappend root_buffers [$buffer getName]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
    }
}
if {[llength $root_buffers]} {
    remove_buffers {*}$root_buffers
}
puts "cts: removed [llength $root_buffers] buffers between clock pins and muxes"

# The builder copies clock gates, the clock muxes among them, and the ring mux came out as eleven copies, each with
# ring_clk on an input. The copies are merged back into the one mux, so that each clock pin meets one cell. Barring
# copies altogether left the gated branches unbalanced, and core skew rose from 74 to 125 ps. A copy may come out in
# another drive strength (one AO22x1 among twelve ring copies in gate-1), so a copy is known by its cell family.
set merged 0
foreach port {core_clk ring_clk} {
    set found [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {![string match *_clock_mux.u_cell [[$iterm getInst] getName]]} continue
        $iterm getInst
    }]
    if {[llength $found] != 1} { error "cts: $port reaches [llength $found] clock muxes by name" }
    set mux [lindex $found 0]
    set root [[$mux findITerm Y] getNet]
    set family [regsub {x[0-9p]+_} [[$mux getMaster] getName] _]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set copy [$iterm getInst]
        if {$copy eq $mux} continue
        if {[regsub {x[0-9p]+_} [[$copy getMaster] getName] _] ne $family} {
            error "cts: $port reaches [$copy getName], which is no copy of its mux"
        }
        set net [[$copy findITerm Y] getNet]
        foreach load [$net getITerms] {
            if {[$load getInst] eq $copy} continue
            $load disconnect
            $load connect $root
        }
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
        incr merged
    }
}
puts "cts: $merged copies of the clock muxes merged back"
estimate_parasitics -placement

# MACRO CLOCK FEEDS
# Each macro clock gate is placed beside its macro clock pin and fed from an ungated net of its own tree, where the pin
# had a feed buffer before the gates. The pin, behind the gate, must arrive 12 to 30 ps before the mean register at SS
# and at least 8 ps before it at FF, as estimated here. That puts the
# macros at the early end of the skew window, where hold into them, from registers beside them, needs fewer buffers.
# The lead shrinks at the fast corners, where the feed wire is a larger part of the delay. Judged at SS alone, the
# shadow macros of banks 4 to 7 trailed the mean by up to 14 ps at FF in route-19. Routing moved leads by up to 11 ps
# against this estimate in route-21, which the floor at FF and the end of the window at SS allow for. There a lead of
# 40 ps at SS made the earliest macro the early end of a skew of 82 ps.
# Where a pin leads by too much, delay buffers go in at the tap, beside the net's driver, since buffers at the pin were
# moved by legalization in the crowded bank channels. They are BUFx12, because the first of them drives the wire to
# the gate. One of them moved a pin by about 22 ps at SS and 10 ps at FF, so a window of 18 to 30 ps with a floor of
# 10 ps left pins that no tap and no count of buffers could place (tree-7).
set macro_window {12 30}
set window_fast_floor 8   ;# ps before the mean at FF
set feed_reach 80         ;# um from tap driver to pin
proc tree_nets {root_name} {
    set found {}
    set queue [list [[ord::get_db_block] findNet $root_name]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc sta_pin {iterm} {
    sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Arrivals are read in func at SS. Once shift is defined, a pin's own arrival property is the latest of both modes,
# which is the scan clock's. The mean takes every eighth register, which is within a picosecond of all of them.
proc func_arrival {pin clock {scene func_ss}} {
    set text [captured [list report_arrival -scene $scene -digits 2 $pin]]
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "cts: no arrival of $clock at [get_full_name $pin]"
    }
    return $late
}

proc mean_latency {clock {scene func_ss}} {
    set latencies {}
    set index 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [incr index] % 8} continue
        lappend latencies [func_arrival $pin $clock $scene]
    }
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

proc measure_means {} {
    foreach root_name [dict keys $::root_clocks] {
        set ::mean($root_name) [mean_latency [dict get $::root_clocks $root_name]]
        set ::mean_ff($root_name) [mean_latency [dict get $::root_clocks $root_name] func_ff]
    }
}

proc macro_lead {feed {scene func_ss}} {
    dict with feed {
        set means [expr {$scene eq "func_ss" ? "::mean" : "::mean_ff"}]
        expr {[set ${means}($root)] - [func_arrival [sta_pin $iterm] [dict get $::root_clocks $root] $scene]}
    }
}

# A feed is in the window when the pin leads by at most the window's end at SS and by at least the floor at FF.
proc in_window {feed} {
    set lead [macro_lead $feed]
    expr {$lead <= $::window_late && $lead >= $::window_early && [macro_lead $feed func_ff] >= $::window_fast_floor}
}

# The input pin at the head of a feed's chain, nearest the tap.
proc feed_head {feed} {
    set input [[dict get $feed gate] findITerm CLK]
    while 1 {
        set driver [[driver_of [$input getNet]] getInst]
        if {![string match clkbuf_macro_*_delay_* [$driver getName]]} { return $input }
        set input [$driver findITerm A]
    }
}

proc add_delay {feed} {
    set block [ord::get_db_block]
    set head [feed_head $feed]
    set tap [$head getNet]
    set name clkbuf_macro_[dict get $feed index]_delay_[incr ::delay_count]
    set delay [odb::dbInst_create $block $::delay_buffer $name]
    set net [odb::dbNet_create $block clknet_${name}]
    $net setSigType CLOCK
    $head disconnect
    [$delay findITerm A] connect $tap
    [$delay findITerm Y] connect $net
    $head connect $net
    lassign [box_center [[[driver_of $tap] getInst] getBBox]] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
}

proc remove_delay {feed} {
    set head [feed_head $feed]
    set delay [$head getInst]
    if {$delay eq [dict get $feed gate]} { return 0 }
    set tap [$head getNet]
    set net [[$delay findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tap
        }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    return 1
}

proc is_macro_gate {inst} {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    foreach iterm [[$output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

# At the root, the registers are delayed instead: a buffer is put between the mux and every load of its net other
# than the macro feeds.
proc delay_registers {feed} {
    set block [ord::get_db_block]
    set head [feed_head $feed]
    set root [$head getNet]
    set mux [[driver_of $root] getInst]
    if {[is_buffer $mux]} { return 0 }
    set name clkbuf_root_delay_[incr ::delay_count]
    set buffer [odb::dbInst_create $block $::delay_buffer $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [string match clkbuf_macro_* [$load getName]] || [is_macro_gate $load]} continue
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
    return 1
}

# CLOCK GATES
# The builder hangs each clock gate on the tree as a sink, and the buffers below the gate come on top of the gate's own
# delay. The large gated groups (bank data, skid buffers, tap registers) so arrived up to 50 ps after the free
# registers in route-19, and they made the late end of the skew. A gate whose registers trail the mean by more than
# the margin is moved to the earlier net within reach that brings them nearest the mean. Only buffered nets are tried,
# never the root. The macro clock gates have no registers below them and are macro feeds, so they are left to the
# section above.
set gate_margin 8   ;# ps after the mean at SS
set gate_reach 40   ;# um from the gate to the nearest pin of the new net

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# A sample of the register clock pins below a gate, gates below it included.
proc gate_registers {gate} {
    set pins {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst] || [is_gate $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [sta_pin $iterm]
            }
        }
    }
    set step [expr {max(1, [llength $pins] / 16)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} { lappend sample [lindex $pins $index] }
    return $sample
}

proc gate_latency {pins clock} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [func_arrival $pin $clock]}] }
    expr {$total / [llength $pins]}
}

proc nearest_pin {net x y} {
    set nearest ""
    foreach iterm [$net getITerms] {
        lassign [box_center [[$iterm getInst] getBBox]] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

# Buffers of the tree left without loads are taken out, and so is every buffer that then drives nothing.
proc prune_tree {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]] || ![is_buffer $inst]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set again 1
        }
    }
    return $removed
}

foreach root_name [dict keys $root_clocks] {
    set clock [dict get $root_clocks $root_name]
    for {set round 0} {$round < 2} {incr round} {
        set mean($root_name) [mean_latency $clock]
        set nets [lmap net [tree_nets $root_name] {
            set driver [driver_of $net]
            if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
            list $net [func_arrival [sta_pin $driver] $clock]
        }]
        set gates {}
        foreach entry $nets {
            foreach iterm [[lindex $entry 0] getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_gate $inst] && ![is_macro_gate $inst]} { lappend gates $inst }
            }
        }
        set moved 0
        foreach gate $gates {
            set registers [gate_registers $gate]
            if {![llength $registers]} continue
            set latency [gate_latency $registers $clock]
            if {$latency - $mean($root_name) <= $gate_margin} continue
            set clock_pin [$gate findITerm CLK]
            set current [$clock_pin getNet]
            set current_arrival [func_arrival [sta_pin [driver_of $current]] $clock]
            lassign [box_center [$gate getBBox]] x y
            set candidates {}
            foreach entry $nets {
                lassign $entry net arrival
                if {$net eq $current || $arrival >= $current_arrival} continue
                set distance [nearest_pin $net $x $y]
                if {$distance <= $gate_reach * $dbu} { lappend candidates [list $distance $net] }
            }
            set best [list $current [expr {abs($latency - $mean($root_name))}] $latency]
            foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 7] {
                $clock_pin disconnect
                $clock_pin connect [lindex $candidate 1]
                estimate_parasitics -placement
                set trial [gate_latency $registers $clock]
                if {abs($trial - $mean($root_name)) < [lindex $best 1]} {
                    set best [list [lindex $candidate 1] [expr {abs($trial - $mean($root_name))}] $trial]
                }
            }
            $clock_pin disconnect
            $clock_pin connect [lindex $best 0]
            estimate_parasitics -placement
            if {[lindex $best 0] ne $current} {
                incr moved
                puts [format "cts: %s moved to %s, its registers from %.1f to %.1f ps against the mean of %.1f ps" \
                    [$gate getName] [[lindex $best 0] getName] $latency [lindex $best 2] $mean($root_name)]
            }
        }
        set pruned [prune_tree]
        estimate_parasitics -placement
        puts "cts: clock gates, $clock round $round, $moved moved, $pruned unloaded buffers removed"
        if {!$moved} break
    }
}
detailed_placement
estimate_parasitics -placement

measure_means
set delay_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set delay_count 0
lassign $macro_window window_early window_late
# Nets of each tree whose driver leads the mean by enough to feed a macro, with the driver's place. The feeds' own
# nets are left out.
proc find_taps {root_name} {
    set taps {}
    foreach net [tree_nets $root_name] {
        set driver [driver_of $net]
        if {$driver eq "" || [string match clkbuf_macro_* [[$driver getInst] getName]]} continue
        set lead [expr {$::mean($root_name) - [func_arrival [sta_pin $driver] [dict get $::root_clocks $root_name]]}]
        if {$lead < $::window_early + 15} continue
        lappend taps [list $net {*}[box_center [[$driver getInst] getBBox]] $lead]
    }
    return $taps
}

# The nearest nets within reach are tried first, and the first that puts the pin in the window is taken. Failing that,
# a net that leads by too much at SS while still leading at FF gets delay buffers at the tap, and failing that the
# net that trails least. Only near nets are tried, because a long feed wire is underestimated here (207 um from the
# root to bank 6 came out 29 ps later once routed) and it keeps its delay at FF, where the registers speed up.
proc feed_macro {feed taps} {
    set iterm [dict get $feed iterm]
    set gate [dict get $feed gate]
    set clock_pin [$gate findITerm CLK]
    if {[[$gate getMaster] getName] ne $::macro_gate_master} { replace_cell [$gate getName] $::macro_gate_master }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [box_center [$iterm getBBox]] pin_x pin_y
    set candidates {}
    foreach tap $taps {
        lassign $tap net x y lead
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        lappend candidates [list $distance $net]
    }
    set candidates [lsort -integer -index 0 $candidates]
    set near {}
    foreach candidate $candidates {
        if {[lindex $candidate 0] <= $::feed_reach * $dbu} { lappend near $candidate }
    }
    if {[llength $near] < 4} { set near [lrange $candidates 0 3] }

    set chosen ""
    set early ""
    set best ""
    foreach candidate [lrange $near 0 23] {
        $clock_pin connect [lindex $candidate 1]
        estimate_parasitics -placement
        set lead [macro_lead $feed]
        set lead_fast [macro_lead $feed func_ff]
        $clock_pin disconnect
        if {$lead >= $::window_early && $lead <= $::window_late && $lead_fast >= $::window_fast_floor} {
            set chosen $candidate
            break
        }
        if {$lead > $::window_late && $lead_fast >= $::window_fast_floor && ($early eq "" || $lead < [lindex $early 2])} {
            set early [list {*}$candidate $lead]
        }
        set margin [expr {min($lead - $::window_early, $lead_fast - $::window_fast_floor)}]
        if {$best eq "" || $margin > [lindex $best 2]} { set best [list {*}$candidate $margin] }
    }
    if {$chosen eq ""} { set chosen [lrange $early 0 1] }
    if {$chosen eq ""} { set chosen [lrange $best 0 1] }
    if {$chosen eq ""} {
        error "cts: no net of the tree below [dict get $feed root] can feed [[$iterm getInst] getName]"
    }
    $clock_pin connect [lindex $chosen 1]
    estimate_parasitics -placement

    # A delay buffer that would leave the pin trailing at FF is taken out again.
    set stages 0
    while {[macro_lead $feed] > $::window_late && $stages < 8} {
        add_delay $feed
        estimate_parasitics -placement
        if {[macro_lead $feed func_ff] < $::window_fast_floor} {
            remove_delay $feed
            estimate_parasitics -placement
            break
        }
        incr stages
    }

    # A pin that still leads by too much takes the gate's slower twins, LVT and then RVT, while it keeps the floor at
    # FF. They move it by about 8 and 20 ps at SS, less than a delay buffer, and by 3 and 8 ps at FF.
    foreach vt {L R} {
        if {[macro_lead $feed] <= $::window_late} break
        set master [[$gate getMaster] getName]
        replace_cell [$gate getName] [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$vt]
        if {[macro_lead $feed func_ff] < $::window_fast_floor} {
            replace_cell [$gate getName] $master
            break
        }
    }
    puts [format "cts: %s/%s fed from %.0f um away through %d delay buffers and %s, %.0f ps before the mean of %.0f ps\
        at SS, %.0f ps at FF" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr {[lindex $chosen 0] / double($dbu)}] $stages [[$gate getMaster] getName] [macro_lead $feed] \
        $::mean([dict get $feed root]) [macro_lead $feed func_ff]]
}

foreach root_name [dict keys $root_clocks] {
    set taps($root_name) [find_taps $root_name]
}
set feeds {}
set count 0
foreach {gate iterm root_name} $macro_gates {
    lassign [box_center [$iterm getBBox]] pin_x pin_y
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    set feed [dict create index $count iterm $iterm root $root_name gate $gate]
    feed_macro $feed $taps($root_name)
    lappend feeds $feed
    incr count
}
detailed_placement
estimate_parasitics -placement

# SCAN ORDER
# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on different
# leaves, and every such hop needs hold buffers in shift. Within each stretch of a chain between its ends and its lockup
# latch, the flops of one leaf net are now taken together, leaves in the order in which the chain first reached them.
# The last flop of each chain stays last, since it was chosen to be no synchronizer's first stage. Each moved link
# joins QN to SI directly, and a repair buffer that served only the old link is removed. The chains as they now
# stand go to their own report, since their first flops change.

# The next SI pin, or lockup latch input, that a scan net reaches, and the repair buffers and inverters on the way.
proc chain_next {net {depth 0}} {
    foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq "SI" || ($name eq "D" && [string match scan_lockup_* [[$iterm getInst] getName]])} {
            return [list $iterm {}]
        }
    }
    if {$depth >= 6} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_repeater $inst]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set found [chain_next [$output getNet] [expr {$depth + 1}]]
            if {$found ne ""} {
                return [list [lindex $found 0] [concat [list [$inst getName]] [lindex $found 1]]]
            }
        }
    }
    return ""
}

proc leaf_of {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc leaf_hops {members} {
    set hops 0
    foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
        if {[leaf_of $previous] ne [leaf_of $next]} { incr hops }
    }
    return $hops
}

set hops_before 0
set hops_after 0
set link_buffers {}
set report [open $build_dir/scan_chains_cts.rpt w]
puts $report [format "%-6s %6s %6s  %-40s %-40s" chain flops hops first last]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set segments {}
    set input $net
    set members {}
    while {[set found [chain_next $net]] ne ""} {
        lassign $found iterm repeaters
        lappend link_buffers {*}$repeaters
        set inst [$iterm getInst]
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend segments [list $input $members $inst]
            set net [[$inst findITerm Q] getNet]
            set input $net
            set members {}
        } else {
            lappend members $inst
            set net [[$inst findITerm QN] getNet]
        }
    }
    lappend segments [list $input $members ""]
    if {[llength [join [lmap segment $segments { lindex $segment 1 }]]] < 2} {
        error "cts: scan chain $chain could not be traced from scan_in\[$chain\]"
    }

    set chain_order {}
    foreach segment $segments {
        lassign $segment input members latch
        set fixed [expr {$latch eq "" ? [list [lindex $members end]] : {}}]
        set movable [expr {$latch eq "" ? [lrange $members 0 end-1] : $members}]
        set groups {}
        foreach inst $movable { dict lappend groups [leaf_of $inst] $inst }
        set order [concat {*}[dict values $groups] $fixed]
        incr hops_before [leaf_hops $members]
        incr hops_after [leaf_hops $order]
        set old_previous {}
        foreach inst $members previous [concat [list ""] [lrange $members 0 end-1]] {
            dict set old_previous [$inst getName] $previous
        }
        set net $input
        set previous ""
        foreach inst $order {
            if {[dict get $old_previous [$inst getName]] ne $previous} {
                set scan_input [$inst findITerm SI]
                $scan_input disconnect
                $scan_input connect $net
            }
            set net [[$inst findITerm QN] getNet]
            set previous $inst
        }
        if {$latch ne ""} {
            set latch_input [$latch findITerm D]
            $latch_input disconnect
            $latch_input connect $net
        }
        lappend chain_order {*}$order
    }
    puts $report [format "%-6d %6d %6d  %-40s %-40s" $chain [llength $chain_order] [expr {[llength $segments] - 1}] \
                      [[lindex $chain_order 0] getName] [[lindex $chain_order end] getName]]
}
close $report

set removed 0
set again 1
while {$again} {
    set again 0
    foreach name [lsort -unique $link_buffers] {
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} continue
        foreach output [$buffer getITerms] {
            if {![$output isOutputSignal]} continue
            set net [$output getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                incr removed
                set again 1
            }
        }
    }
}
puts "cts: scan hops between leaves $hops_before before reordering, $hops_after after; $removed link buffers removed"

# PORT BUDGETS
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
define_mode shift $::env(SDC_SHIFT)

# SCAN CLOCK
# In shift, scan_clk reaches the ring mux beside its pin and the core mux 200 um away, through a bare wire that the
# repairs leave to the tree builder. A tree of its own is built on it, with the trees below the muxes kept.
clock_tree_synthesis -clk_nets scan_clk -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
    {*}[tree_bounds "" 50] {*}[tree_without_gate_copies]
set_mode func

# REPAIR
estimate_parasitics -placement
lift_test_cases
repair_design
follow_tree
repair_timing -setup -setup_margin $setup_margin

# MACRO CLOCK WINDOW
# The registers' mean moves after the feeds are chosen, by 20 ps in one run, so every feed is measured again before
# hold repair, and a pin outside the window is fed again from the nets as they now stand. Each new feed moves the
# mean a little, so from the fourth round on only pins that lead by too little are fed again. A pin that trails while
# fed from the root, as the log's read clock did on the ring tree, gets the registers delayed behind it. A pin that
# still trails is reported, and the clock tree check judges it on the routed database.
set_mode func
for {set round 0} {$round < 6} {incr round} {
    measure_means
    foreach root_name [dict keys $root_clocks] {
        set taps($root_name) [find_taps $root_name]
    }
    set changed 0
    foreach feed $feeds {
        if {[in_window $feed]} continue
        if {$round >= 3 && [macro_lead $feed] >= $window_early && [macro_lead $feed func_ff] >= $window_fast_floor} continue
        while {[remove_delay $feed]} {}
        [[dict get $feed gate] findITerm CLK] disconnect
        feed_macro $feed $taps([dict get $feed root])
        if {[macro_lead $feed] < 0 && [delay_registers $feed]} { estimate_parasitics -placement }
        incr changed
    }
    puts "cts: macro clock window, round $round, $changed feeds chosen again"
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}
measure_means
set trailing {}
foreach feed $feeds {
    set lead [macro_lead $feed]
    set lead_fast [macro_lead $feed func_ff]
    set iterm [dict get $feed iterm]
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "cts: %s %.1f ps before the mean of %.1f ps at SS, %.1f ps before %.1f ps at FF" $pin $lead \
        $mean([dict get $feed root]) $lead_fast $mean_ff([dict get $feed root])]
    if {min($lead, $lead_fast) < 0} { lappend trailing $pin }
}
if {[llength $trailing]} {
    puts "cts: TRAILING macro clock pins, left for the clock tree check to judge after routing: $trailing"
}

# HOLD
# Hold is repaired in both modes and at every corner in one pass, so that a shift-mode buffer is never paid for with
# func-mode setup. Every instance that the pass adds is counted as a hold buffer.
# Only ends that miss are mended, and none is padded. Placement estimates put register clocks up to 30 ps off their
# routed arrival, so a margin here bought nothing: with 10 ps the pass added 2,416 buffers, without it 1,188, and both
# left a worst end of -10 ps at FF on the global routes.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin 0 {*}[hold_without_padding]
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr hold_count
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_macros
check_supplies

# REPORTS
estimate_parasitics -placement
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "cts: hold repair added %d cells, %.1f um2, %.2f%% of %.0f um2 of standard cells" \
    $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
report_design_area
foreach scene [sta::scenes] {
    report_clock_latency -scenes $scene
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/4_cts_paths.rpt

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
