source flow/settings.tcl
source flow/stage_checks.tcl
source checks/port_figures.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set lib_dir $platform_dir/lib/NLDM

# VIEWS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(CHECK_LEF)
# The driver's library goes first, since the first file read sets the time unit.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_220122.lib.gz
read_liberty $::env(CHECK_LIBERTY)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $::env(CHECK_TOP)
set_thread_count 4

# CONSTRAINTS
# The mode's hand-off SDC, less its derates on the macros' library cells, which exist only inside the block. The
# OCV derates stay, as the top sets them for all its cells: the model's delay arcs are nominal, while its setup and
# hold arcs were written with the block's derates and take no cell delay derate.
set in [open $::env(CHECK_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $in] "\n"] {get_lib_cells|^\s*set_timing_derate\s.*\$}]
close $in
set top_sdc $::env(CHECK_OUT)/top_${mode}_$corner.sdc
set out [open $top_sdc w]
puts $out [join $lines "\n"]
close $out
read_constraints $top_sdc

# The block's tree is inside its model, so the clocks are propagated and every arc counts from the clock pin.
set_propagated_clock [all_clocks]

# FIGURES
set report [open $::env(CHECK_REPORT) w]
puts $report "mode $mode corner $corner source view"
write_port_figures $report [scene_name [lindex [sta::scenes] 0]] $::env(CHECK_INPUTS) $::env(CHECK_OUTPUTS)
close $report
