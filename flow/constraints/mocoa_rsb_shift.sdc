# CLOCKS (ps)
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode: both clock muxes pass scan_clk and the internal resets are held off.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop loads its SI input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the functional clocks are stopped low.
set_case_analysis 0 [get_ports {core_clk ring_clk}]

# PORT ELECTRICAL (fF)
# Inputs come from a BUFx2 of the neighbouring block. Outputs see about 50 um of wire and a few gates there.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN_CLK: CHAINS
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0 [get_ports {scan_out[*]}]

# SCAN_CLK: FUNCTIONAL PORTS
# The functional ports still reach D pins and outputs while the chains shift. They get half the scan period
# so that no endpoint is left untimed.
set functional_inputs [get_ports {axi_* fail_ready ring_in_*}]
set functional_outputs [get_ports {throttle fail_valid fail_data[*] ring_out_valid ring_out_data[*]}]
set_input_delay {*}$scan_edge -max 5000 $functional_inputs
set_input_delay {*}$scan_edge -min 0 $functional_inputs
set_output_delay {*}$scan_edge -max 5000 $functional_outputs
set_output_delay {*}$scan_edge -min 0 $functional_outputs

# RESET INPUTS
set_input_delay 0 -clock scan_clk [get_ports {core_rst_n ring_rst_n}]
# core_rst_n is asynchronous at the pin and enters only its two-flop synchronizer, so its path is bounded by
# one core period and not timed to an edge.
set_max_delay -ignore_clock_latency 1250 -from [get_ports core_rst_n]
# core_rst_n changes at any time, so its path has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n is asynchronous at the pin and enters only its two-flop synchronizer, so its path is bounded by
# one core period and not timed to an edge.
set_max_delay -ignore_clock_latency 1250 -from [get_ports ring_rst_n]
# ring_rst_n changes at any time, so its path has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so their own arcs take 10% each way.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
