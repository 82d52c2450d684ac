{
  "top": "nsb",
  "files": [
    "rtl/nsb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/in_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/csa_tree.sv",
    "rtl/booth_digits.sv",
    "rtl/cordic.sv",
    "rtl/steering.sv",
    "rtl/dot_tree.sv",
    "rtl/recip_sqrt.sv",
    "rtl/solver_lane.sv",
    "rtl/solver_ctrl.sv",
    "rtl/solver.sv",
    "rtl/sram_basis.sv",
    "rtl/sram_weight.sv",
    "rtl/mbist_collar.sv",
    "rtl/basis_mem.sv",
    "rtl/weight_mem.sv",
    "rtl/complex_mult.sv",
    "rtl/apply.sv",
    "rtl/mbist.sv",
    "rtl/tap.sv",
    "rtl/nsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nsb_tb",
    "files": [
      "tb/sg13g2_slgcp_1.sv",
      "tb/nsb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bist +seed=1",
      "+test=commits +seed=1",
      "+test=nulls +seed=1",
      "+test=bist_stream +seed=1",
      "+test=resets +seed=1",
      "+test=frames +seed=1",
      "+test=bist_fault +seed=1 +sram_fault_1=1:90:37:1 +sram_fault_17=1:90:9:1 +sram_fault_8=1:12:20:0 +sram_fault_5=2:300:50:0",
      "+test=refresh +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nsb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
