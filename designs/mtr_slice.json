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
      "rtl/mtr_clock_gate.sv",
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
      "rtl/mtr_top.sv",
      "macros/fakeram7_128x64.sv",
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
      "+test=contention +seed=5 +cfg_period_ns=1.1",
      "+test=relink +seed=6 +cfg_period_ns=1.1",
      "+test=reach +seed=7 +cfg_period_ns=1.1",
      "+test=member +seed=8 +cfg_period_ns=1.1",
      "+test=random +seed=9 +cfg_period_ns=1.1"
    ],
    "instance": "dut.g_slice[0].u_slice"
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
    "sync": true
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