{
  "top": "lde_vote",
  "files": [
    "rtl/common/lde_skid.sv",
    "rtl/common/lde_clock_gate.sv",
    "rtl/common/lde_sram_512x16.sv",
    "rtl/common/lde_mbist_if.sv",
    "rtl/vote/lde_vote_cfg.sv",
    "rtl/vote/lde_rho.sv",
    "rtl/vote/lde_bank.sv",
    "rtl/vote/lde_readout.sv",
    "rtl/vote/lde_topk.sv",
    "rtl/vote/lde_merge.sv",
    "rtl/vote/lde_vote.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lde_vote_tb",
    "files": [
      "tb/lde_vote_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vote"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=virus",
      "+test=mbist",
      "+test=forward",
      "+test=saturate",
      "+test=ties",
      "+test=merge",
      "+test=cfg",
      "+test=stream",
      "+test=reset",
      "+test=mbist_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lde_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lde_vote/config.tcl",
    "sdc": [
      "constraints/lde_vote/func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
