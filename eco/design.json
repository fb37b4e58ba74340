{
  "top": "mocoa_rsb",
  "files": [
    "build/eco/source/rtl/rsb_sync.sv",
    "build/eco/source/rtl/rsb_reset_sync.sv",
    "build/eco/source/rtl/rsb_clock_mux.sv",
    "build/eco/source/rtl/rsb_clock_gate.sv",
    "build/eco/source/rtl/rsb_sram_256x128.sv",
    "build/eco/source/rtl/rsb_sram_64x256.sv",
    "build/eco/source/rtl/rsb_rf_64x64.sv",
    "build/eco/source/rtl/rsb_rf_128x64.sv",
    "build/eco/source/rtl/rsb_tap.sv",
    "build/eco/source/rtl/rsb_write_path.sv",
    "build/eco/source/rtl/rsb_write_table.sv",
    "build/eco/source/rtl/rsb_bank.sv",
    "build/eco/source/rtl/rsb_bank_arbiter.sv",
    "build/eco/source/rtl/rsb_read_tracker.sv",
    "build/eco/source/rtl/rsb_checker.sv",
    "build/eco/source/rtl/rsb_fail_out.sv",
    "build/eco/source/rtl/rsb_fail_log.sv",
    "build/eco/source/rtl/rsb_ring_node.sv",
    "build/eco/source/rtl/rsb_config_sync.sv",
    "build/eco/source/rtl/mocoa_rsb.sv"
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
      "build/eco/source/sim/macros/fakeram_256x128.sv",
      "build/eco/source/sim/macros/fakeram7_64x256.sv",
      "build/eco/source/sim/macros/fakeregfile_64x64.sv",
      "build/eco/source/sim/macros/fakeregfile_128x64.sv",
      "build/eco/source/tb/rsb_random.sv",
      "build/eco/source/tb/rsb_burst.sv",
      "build/eco/source/tb/rsb_controller.sv",
      "build/eco/source/tb/rsb_engine.sv",
      "build/eco/source/tb/rsb_traffic.sv",
      "build/eco/source/tb/rsb_ref_model.sv",
      "build/eco/source/tb/mocoa_rsb_tb.sv"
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
      "+test=resets +seed=8",
      "+test=ring +seed=9",
      "+test=backpressure +seed=10",
      "+test=scan +seed=11",
      "+test=mixed +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/tb/rsb_ref_model.sv",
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
