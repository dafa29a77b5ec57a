{
  "top": "klamath_uoc",
  "files": [
    "rtl/uoc_clock_gate.sv",
    "rtl/uoc_sram_64x256.sv",
    "rtl/uoc_bank_valid.sv",
    "rtl/uoc_bank_entry.sv",
    "rtl/uoc_bank_queue.sv",
    "rtl/uoc_bank.sv",
    "rtl/uoc_sram_256x32.sv",
    "rtl/uoc_fill_rr.sv",
    "rtl/uoc_fill_stage.sv",
    "rtl/uoc_fill_path.sv",
    "rtl/uoc_fill_incl.sv",
    "rtl/uoc_fill_engine.sv",
    "rtl/uoc_fill.sv",
    "rtl/uoc_sync.sv",
    "rtl/uoc_reset_sync.sv",
    "rtl/uoc_top_reset.sv",
    "rtl/uoc_top_lookup.sv",
    "rtl/uoc_top_return.sv",
    "rtl/uoc_ahb_slave.sv",
    "rtl/uoc_csr_counter.sv",
    "rtl/uoc_csr.sv",
    "rtl/klamath_uoc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "klamath_uoc_tb",
    "files": [
      "tb/uoc_model_pkg.sv",
      "tb/uoc_ahb_master.sv",
      "tb/klamath_uoc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=registers",
      "+test=fill_line",
      "+test=snoop",
      "+test=page",
      "+test=queue",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cases",
      "+test=model"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/uoc_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "uoc_bank",
    "uoc_fill"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
