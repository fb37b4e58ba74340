# Run as: gatesyn tools/synth.tcl, with the variables of tools/tools.mk in the environment.

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
if {$out eq ""} {
    error "synthesis: SYNTH_DIR is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# LIBRARIES
# Cells first, since the first library sets the time unit (ps), then the macros (ns).
foreach vt {R L SL} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Flops map only to cells that have a scan twin (DFFHQN to SDFH), because scan is swapped in after the floorplan.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* ASYNC_DFF*
    DHL* DLL*
}

# DESIGN
if {$::env(WRITE_TABLE_DEPTH) ne ""} {
    read_rtl -top $top -parameter WRITE_TABLE_DEPTH=$::env(WRITE_TABLE_DEPTH) {*}$::env(RTL_FILES)
} else {
    read_rtl -top $top {*}$::env(RTL_FILES)
}

# Registers keep their names and values, one to one with the RTL, for the sign-off equivalence and rtl checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
