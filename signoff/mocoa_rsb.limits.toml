kind = "block"
kit = "asap7"
cells = 94000

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.040, 0.440]

[[timing.port]]
name = ["throttle"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["fail_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 1.5
fakeram7_64x256 = 1.5
fakeregfile_64x64 = 0.6
fakeregfile_128x64 = 0.6

[[goal]]
figure = "bench_throughput_gbps"
min = 25.6

[[goal]]
figure = "bench_fail_latency_cycles"
max = 10

# Outline: the box of the L, 383.292 x 239.76 um, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 91900
