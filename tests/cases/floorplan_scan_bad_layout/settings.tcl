set shadow_master fakeram_256x128
set start_utilization 0.52
set box_aspect 1.6
set bank_channel 10.0
set macro_halo 1.0
set scan_chain_count 16
set asynchronous_inputs {core_rst_n ring_rst_n}
set max_slvt_share 0.25
set signal_layers {M2 M9}
set clock_layers {M4 M7}
