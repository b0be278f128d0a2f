{
  "top": "cfp_top",
  "files": [
    "rtl/cfp_clock_gate.sv",
    "rtl/cfp_sync.sv",
    "rtl/cfp_reset_sync.sv",
    "rtl/cfp_const_mul_inv2pi_q.sv",
    "rtl/cfp_const_mul_inv2pi_t.sv",
    "rtl/cfp_const_mul_invln2_16.sv",
    "rtl/cfp_const_mul_ln2_16.sv",
    "rtl/cfp_const_mul_ln2_24.sv",
    "rtl/cfp_const_mul_twopi_q.sv",
    "rtl/cfp_tile_params.sv",
    "rtl/cfp_node_gen.sv",
    "rtl/cfp_seq.sv",
    "rtl/cfp_ctx_rf.sv",
    "rtl/cfp_add.sv",
    "rtl/cfp_csa_tree.sv",
    "rtl/cfp_mul.sv",
    "rtl/cfp_cordic_stage.sv",
    "rtl/cfp_cordic.sv",
    "rtl/cfp_cma.sv",
    "rtl/cfp_strike_rot.sv",
    "rtl/cfp_strike_acc.sv",
    "rtl/cfp_tile.sv",
    "rtl/cfp_fp32_to_fixed.sv",
    "rtl/cfp_fp32_product_round.sv",
    "rtl/cfp_fp32_mul_serial.sv",
    "rtl/cfp_fp32_mul.sv",
    "rtl/cfp_fp32_sqrt.sv",
    "rtl/cfp_fp32_sub.sv",
    "rtl/cfp_fixed_to_fp32.sv",
    "rtl/cfp_ahb_regs.sv",
    "rtl/cfp_cfg_cdc.sv",
    "rtl/cfp_ingress.sv",
    "rtl/cfp_slice_ctrl.sv",
    "rtl/cfp_bcast_stage.sv",
    "rtl/cfp_reduce_stage.sv",
    "rtl/cfp_egress.sv",
    "rtl/cfp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfp_tb",
    "files": [
      "tb/cfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=stall",
      "+test=framing",
      "+test=config",
      "+test=extreme",
      "+test=grids",
      "+test=crossing",
      "+test=crossing +period_ns=5",
      "+test=reset_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfp_model.py",
  "macros": [
    "cfp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfp_top/config.mk",
    "sdc": [
      "constraints/cfp_top.func.sdc",
      "constraints/cfp_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Hardware Efficient Modulated Filter Bank for EEG Signals Feature Extraction"
    ]
  }
}
