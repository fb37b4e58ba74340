source tools/layout.tcl

# DESIGN
set design_top mocoa_rsb
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
# Eight threads, so that runs repeat. Runs side by side take fewer through LAYOUT_THREADS.
set thread_count 8
if {[info exists ::env(LAYOUT_THREADS)]} {
    set thread_count $::env(LAYOUT_THREADS)
}
set site_name asap7sc7p5t
set cell_vts {R L SL}
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}

# Macro roles by instance path. A shadow macro's bank is the first number in its path, and its half follows the low pattern.
set shadow_master fakeram_256x128
set low_half_pattern {*low*}
set prior_master fakeram7_64x256
set log_master fakeregfile_128x64
set regfile_master fakeregfile_64x64
set strobe_pattern {*strobe*}
set tracker_pattern {*track*}

# FLOORPLAN
set start_utilization 0.52
# Release 1.1's outline, sized from its netlist at 52% and kept by every later release.
set frozen_box {383.292 239.76}
set max_start_utilization 0.55
set core_margin 2.16
set box_aspect 1.6
set bank_channel 10.0
set west_strip_min 30.0
set macro_halo 1.0
set pin_column_margin 0.08
set macro_grid_y 2.16
set nw_macro_margin 6.0
set nw_macro_gap 4.0
set nw_column_gap 20.0
# The log's west edge stands midway between two M5 strap pairs, so that its pins there can be reached from M5.
set log_location {16.2 45.0}
set corner_keepout 16.0
set pin_corner_margin 3.0
set pin_depth 0.192
set pin_layer_on_horizontal_edge M5
set pin_layer_on_vertical_edge M4
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 21.6 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 21.6 offset 3.0}
set supply_pin_layer M8

# PLACEMENT
set place_density 0.62
set scan_chain_count 16
set scan_flop_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_latch DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set asynchronous_inputs {core_rst_n ring_rst_n}
set setup_margin 0
set max_slvt_share 0.25

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
