{
  "top": "mocoa_rsb",
  "files": [
    "rtl/rsb_sync.sv",
    "rtl/rsb_reset_sync.sv",
    "rtl/rsb_clock_mux.sv",
    "rtl/rsb_clock_gate.sv",
    "rtl/rsb_sram_256x128.sv",
    "rtl/rsb_sram_64x256.sv",
    "rtl/rsb_rf_64x64.sv",
    "rtl/rsb_rf_128x64.sv",
    "rtl/rsb_tap.sv",
    "rtl/rsb_write_path.sv",
    "rtl/rsb_write_table.sv",
    "rtl/rsb_bank.sv",
    "rtl/rsb_bank_arbiter.sv",
    "rtl/rsb_read_tracker.sv",
    "rtl/rsb_checker.sv",
    "rtl/rsb_fail_out.sv",
    "rtl/rsb_fail_log.sv",
    "rtl/rsb_ring_node.sv",
    "rtl/rsb_config_sync.sv",
    "rtl/mocoa_rsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mocoa_rsb_tb",
    "files": [
      "sim/macros/fakeram_256x128.sv",
      "sim/macros/fakeram7_64x256.sv",
      "sim/macros/fakeregfile_64x64.sv",
      "sim/macros/fakeregfile_128x64.sv",
      "tb/rsb_random.sv",
      "tb/rsb_burst.sv",
      "tb/rsb_controller.sv",
      "tb/rsb_engine.sv",
      "tb/rsb_traffic.sv",
      "tb/rsb_ref_model.sv",
      "tb/mocoa_rsb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=conflicts +seed=3",
      "+test=table +seed=4",
      "+test=onebank +seed=5",
      "+test=throttle +seed=6",
      "+test=errors,wburst +seed=7",
      "+test=resets,commands +seed=8",
      "+test=ring +seed=9",
      "+test=backpressure +seed=10",
      "+test=scan +seed=11",
      "+test=mixed +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/rsb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/constraints/mocoa_rsb_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
