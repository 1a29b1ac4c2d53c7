{
  "top": "adwa_srch_h40",
  "files": [
    "build/h40/src/rtl/srch_pkg.sv",
    "build/h40/src/rtl/reset_sync.sv",
    "build/h40/src/rtl/sync_2ff.sv",
    "build/h40/src/rtl/clock_gate.sv",
    "build/h40/src/rtl/ram_256x32.sv",
    "build/h40/src/rtl/ram_256x64.sv",
    "build/h40/src/rtl/ram_256x128.sv",
    "build/h40/src/rtl/srch_back.sv",
    "build/h40/src/rtl/srch_cand_list.sv",
    "build/h40/src/rtl/srch_cmd_core.sv",
    "build/h40/src/rtl/srch_cmd_ring.sv",
    "build/h40/src/rtl/srch_cordic.sv",
    "build/h40/src/rtl/srch_correlator.sv",
    "build/h40/src/rtl/srch_cp_autocorr.sv",
    "build/h40/src/rtl/srch_derotator.sv",
    "build/h40/src/rtl/srch_energy.sv",
    "build/h40/src/rtl/srch_front.sv",
    "build/h40/src/rtl/srch_input.sv",
    "build/h40/src/rtl/srch_lane.sv",
    "build/h40/src/rtl/srch_profile.sv",
    "build/h40/src/rtl/srch_ref_store.sv",
    "build/h40/src/rtl/srch_reg_bank.sv",
    "build/h40/src/rtl/srch_result_port.sv",
    "build/h40/src/rtl/srch_ring_node.sv",
    "build/h40/src/rtl/srch_search_ctrl.sv",
    "build/h40/src/rtl/srch_window.sv",
    "build/h40/src/rtl/adwa_srch_h40.sv"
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
      "build/h40/src/tb/adwa_srch_tb_pkg.sv",
      "build/h40/src/tb/adwa_srch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_h40"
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
