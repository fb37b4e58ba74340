# CLOCKS (ps)
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]

# MODE
# Functional mode: both clock muxes pass the functional clocks and the internal resets follow the pins.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop loads its D input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the tester holds scan_clk low.
set_case_analysis 0 [get_ports scan_clk]

# PORT ELECTRICAL (fF)
# Inputs come from a BUFx2 of the neighbouring block. Outputs see about 50 um of wire and a few gates there.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK: AXI TAPS
set core_edge [at_mean_arrival core_clk]
set axi_taps [get_ports axi_*]
set_input_delay {*}$core_edge -max 440 $axi_taps
set_input_delay {*}$core_edge -min 40 $axi_taps

# CORE_CLK: THROTTLE
set_output_delay {*}$core_edge -max 625 [get_ports throttle]
set_output_delay {*}$core_edge -min 0 [get_ports throttle]

# CORE_CLK: FAIL STREAM
set_input_delay {*}$core_edge -max 680 [get_ports fail_ready]
set_input_delay {*}$core_edge -min 0 [get_ports fail_ready]
set fail_outputs [get_ports {fail_valid fail_data[*]}]
set_output_delay {*}$core_edge -max 680 $fail_outputs
set_output_delay {*}$core_edge -min 0 $fail_outputs

# CORE_CLK: TEST PORTS
# The scan ports carry nothing while test_mode is low. They are timed as core ports with a fifth of the period
# outside the block, so every endpoint stays constrained without an exception.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_edge -max 250 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 250 $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# RING_CLK: REGISTER RING
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 2250 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 2250 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# RESET INPUTS
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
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

# CROSSINGS BETWEEN CORE_CLK AND RING_CLK
# The clocks are asynchronous. Every core-to-ring path ends on a synchronizer or on data that a synchronized
# handshake or Gray pointer qualifies, so it is bounded by one core period instead of being timed to an edge.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No edge relation exists between the clocks, so core-to-ring paths have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous. Every ring-to-core path ends on a synchronizer or on data that a synchronized
# handshake qualifies, so it is bounded by one core period instead of being timed to an edge.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No edge relation exists between the clocks, so ring-to-core paths have no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so their own arcs take 10% each way.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
