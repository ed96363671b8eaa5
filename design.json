{
  "top": "lde_top",
  "files": [
    "rtl/common/lde_clock_gate.sv",
    "rtl/common/lde_reset_sync.sv",
    "rtl/common/lde_sync.sv",
    "rtl/common/lde_skid.sv",
    "rtl/common/lde_sram_512x16.sv",
    "rtl/common/lde_sram_512x32.sv",
    "rtl/common/lde_mbist_if.sv",
    "rtl/vote/lde_vote_cfg.sv",
    "rtl/vote/lde_rho.sv",
    "rtl/vote/lde_bank.sv",
    "rtl/vote/lde_readout.sv",
    "rtl/vote/lde_topk.sv",
    "rtl/vote/lde_merge.sv",
    "rtl/vote/lde_vote.sv",
    "rtl/top/lde_mac_lane.sv",
    "rtl/top/lde_conv.sv",
    "rtl/top/lde_line_buf.sv",
    "rtl/top/lde_pix_in.sv",
    "rtl/top/lde_vote_gen.sv",
    "rtl/top/lde_line_out.sv",
    "rtl/top/lde_frame_ctrl.sv",
    "rtl/top/lde_mbist_ctrl.sv",
    "rtl/top/lde_regs.sv",
    "rtl/top/lde_axil.sv",
    "rtl/top/lde_tap.sv",
    "rtl/top/lde_tap_bridge.sv",
    "rtl/top/lde_strip_stage.sv",
    "rtl/top/lde_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "aclk",
      "period_ns": 16.94,
      "target_ns": 16.94
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lde_top_tb",
    "files": [
      "tb/lde_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=virus",
      "+test=mbist",
      "+test=lines",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=axil",
      "+test=tap",
      "+test=resets",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=abort",
      "+test=mbist_resets",
      "+test=height_zero"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lde_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "lde_vote"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lde_top/config.tcl",
    "sdc": [
      "constraints/lde_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kpixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
