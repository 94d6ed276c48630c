{
  "top": "mtr_slice",
  "files": [
    "rtl/mtr_clock_gate.sv",
    "rtl/mtr_sram_256x128.sv",
    "rtl/mtr_sram_256x64.sv",
    "rtl/mtr_version_array.sv",
    "rtl/mtr_pick_shadow.sv",
    "rtl/mtr_fold.sv",
    "rtl/mtr_sweep.sv",
    "rtl/mtr_slice_lookup.sv",
    "rtl/mtr_slice.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "bench": {
    "top": "mtr_tb",
    "files": [
      "rtl/mtr_sync.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "flow": {
    "config": "flow/mtr_slice/config.mk",
    "sdc": [
      "constraints/mtr_slice.sdc"
    ]
  },
  "inc": [],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/plan.rst",
  "model": "model/mtr_ref_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_repair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}