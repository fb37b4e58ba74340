name,figure,value
mocoa_rsb,bench_fail_latency_cycles,10
mocoa_rsb,bench_throughput_gbps,25.6
mocoa_rsb,cell_area_um2,13682.2
mocoa_rsb,core_area_um2,89225.2
mocoa_rsb,die_area_um2,91898.1
mocoa_rsb,excepted_endpoints,396
mocoa_rsb,exceptions,18
mocoa_rsb,hold_slack_ns,0.004126
mocoa_rsb,max_delays_ns,1.25
mocoa_rsb,period_ns,1.25
mocoa_rsb,power_mw,56.9728
mocoa_rsb,setup_slack_ns,0.058074
mocoa_rsb,synth_cells,57841
mocoa_rsb,timed_endpoints,91428
mocoa_rsb,wire_length_um,1.5514e+06
mocoa_rsb_eco,bench_fail_latency_cycles,10
mocoa_rsb_eco,bench_throughput_gbps,25.6
mocoa_rsb_eco,cell_area_um2,13011.3
mocoa_rsb_eco,core_area_um2,89225.2
mocoa_rsb_eco,die_area_um2,91898.1
mocoa_rsb_eco,excepted_endpoints,394
mocoa_rsb_eco,exceptions,18
mocoa_rsb_eco,hold_slack_ns,0.01244
mocoa_rsb_eco,max_delays_ns,1.25
mocoa_rsb_eco,period_ns,1.25
mocoa_rsb_eco,power_mw,99.4041
mocoa_rsb_eco,setup_slack_ns,0.030807
mocoa_rsb_eco,synth_cells,54383
mocoa_rsb_eco,timed_endpoints,85359
mocoa_rsb_eco,wire_length_um,1.48809e+06
