{
  "top": "mtr_top",
  "files": [
    "rtl/mtr_clock_gate.sv",
    "rtl/mtr_sram_256x128.sv",
    "rtl/mtr_sram_256x64.sv",
    "rtl/mtr_version_array.sv",
    "rtl/mtr_pick_shadow.sv",
    "rtl/mtr_fold.sv",
    "rtl/mtr_sweep.sv",
    "rtl/mtr_slice_lookup.sv",
    "rtl/mtr_slice.sv",
    "rtl/mtr_sync.sv",
    "rtl/mtr_reset_sync.sv",
    "rtl/mtr_sram_128x64.sv",
    "rtl/mtr_lookup_ingress.sv",
    "rtl/mtr_req_xbar.sv",
    "rtl/mtr_rsp_xbar.sv",
    "rtl/mtr_reach_intake.sv",
    "rtl/mtr_select.sv",
    "rtl/mtr_repair_ctrl.sv",
    "rtl/mtr_regs.sv",
    "rtl/mtr_reg_cdc.sv",
    "rtl/mtr_top.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtr_tb",
    "files": [
      "model/mtr_ref_pkg.sv",
      "tb/mtr_tb_if.sv",
      "tb/mtr_tb_env.sv",
      "tb/mtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_cfg +seed=3",
      "+test=reset_both +seed=4",
      "+test=reset_cfg_held +seed=10",
      "+test=reset_core_phase +seed=11",
      "+test=contention +seed=5 +cfg_period_ns=1.1",
      "+test=relink +seed=6 +cfg_period_ns=1.1",
      "+test=reach +seed=7 +cfg_period_ns=1.1",
      "+test=member +seed=8 +cfg_period_ns=1.1",
      "+test=random +seed=9 +cfg_period_ns=1.1"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "mtr_slice"
  ],
  "flow": {
    "config": "flow/mtr_top/config.mk",
    "sdc": [
      "constraints/mtr_top.sdc"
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