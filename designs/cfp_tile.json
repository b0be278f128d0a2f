{
  "top": "cfp_tile",
  "files": [
    "rtl/cfp_clock_gate.sv",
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
    "rtl/cfp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cfp_tile_tb",
    "files": [
      "tb/cfp_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=grids",
      "+test=random",
      "+test=beyond",
      "+test=ties",
      "+test=stall",
      "+test=reset",
      "+test=faults"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfp_tile/config.mk",
    "sdc": [
      "constraints/cfp_tile.func.sdc",
      "constraints/cfp_tile.shift.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Hardware Efficient Modulated Filter Bank for EEG Signals Feature Extraction"
    ]
  }
}
