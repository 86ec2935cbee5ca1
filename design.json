{
  "top": "bmu",
  "files": [
    "rtl/bmu_pkg.sv",
    "rtl/bmu.sv",
    "rtl/bmu_clock_gate.sv",
    "rtl/bmu_clock_mux.sv",
    "rtl/bmu_csr.sv",
    "rtl/bmu_egress.sv",
    "rtl/bmu_event_rx.sv",
    "rtl/bmu_frame_store.sv",
    "rtl/bmu_ingress.sv",
    "rtl/bmu_linker.sv",
    "rtl/bmu_linker_queues.sv",
    "rtl/bmu_mbist.sv",
    "rtl/bmu_reader.sv",
    "rtl/bmu_reader_context.sv",
    "rtl/bmu_reset_sync.sv",
    "rtl/bmu_sram_128x64.sv",
    "rtl/bmu_sram_256x128.sv",
    "rtl/bmu_sram_256x32.sv",
    "rtl/bmu_sram_256x64.sv",
    "rtl/bmu_sram_32x46.sv",
    "rtl/bmu_sram_64x64.sv",
    "rtl/bmu_wake.sv",
    "rtl/bmu_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bmu_tb",
    "files": [
      "tb/bmu_tb_pkg.sv",
      "tb/bmu_tb.sv",
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeregfile_128x64.v",
      "tb/macros/fakeregfile_64x64.v",
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeram7_256x32.v",
      "tb/macros/fakeram_32x46.v"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 34,
    "plusargs": [
      "+test=workload",
      "+test=wake",
      "+test=mbist",
      "+test=mbist +macro_fault=fakeram7_256x32",
      "+test=emlsr",
      "+test=retry",
      "+test=blockack",
      "+test=protocol",
      "+test=reset",
      "+test=admission",
      "+test=samequeue",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bmu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bmu_func.sdc"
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
