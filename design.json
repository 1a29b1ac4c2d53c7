{
  "top": "adwa_srch",
  "files": [
    "rtl/srch_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_256x32.sv",
    "rtl/ram_256x64.sv",
    "rtl/ram_256x128.sv",
    "rtl/srch_back.sv",
    "rtl/srch_cand_list.sv",
    "rtl/srch_cmd_core.sv",
    "rtl/srch_cmd_ring.sv",
    "rtl/srch_cordic.sv",
    "rtl/srch_correlator.sv",
    "rtl/srch_cp_autocorr.sv",
    "rtl/srch_derotator.sv",
    "rtl/srch_energy.sv",
    "rtl/srch_front.sv",
    "rtl/srch_input.sv",
    "rtl/srch_lane.sv",
    "rtl/srch_profile.sv",
    "rtl/srch_ref_store.sv",
    "rtl/srch_reg_bank.sv",
    "rtl/srch_result_port.sv",
    "rtl/srch_ring_node.sv",
    "rtl/srch_search_ctrl.sv",
    "rtl/srch_window.sv",
    "rtl/adwa_srch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.017,
      "target_ns": 1.017
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "adwa_srch_tb",
    "files": [
      "tb/adwa_srch_tb_pkg.sv",
      "tb/adwa_srch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=r1_profile",
      "+test=r2_tail",
      "+test=r4",
      "+test=r5_core_reset",
      "+test=r6_refload",
      "+test=r7_arm_abort",
      "+test=ring_regs",
      "+test=resets",
      "+test=flags_backpressure",
      "+test=list_sat",
      "+test=cordic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srch_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/adwa_srch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_offset_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
