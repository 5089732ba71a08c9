{
  "top": "swp_quad",
  "files": [
    "rtl/common/swp_clock_gate.v",
    "rtl/common/swp_mbist.v",
    "rtl/common/swp_reset_sync.v",
    "rtl/common/swp_sram_256x64.v",
    "rtl/common/swp_sram_512x16_2p.v",
    "rtl/common/swp_sram_512x32_2p.v",
    "rtl/common/swp_sram_512x64.v",
    "rtl/common/swp_sync.v",
    "rtl/quad/swp_egress.v",
    "rtl/quad/swp_egress_intake.v",
    "rtl/quad/swp_egress_lane.v",
    "rtl/quad/swp_egress_regs.v",
    "rtl/quad/swp_ingress.v",
    "rtl/quad/swp_ingress_alloc.v",
    "rtl/quad/swp_ingress_fin.v",
    "rtl/quad/swp_ingress_lane.v",
    "rtl/quad/swp_ingress_regs.v",
    "rtl/quad/swp_ingress_write.v",
    "rtl/quad/swp_policer.v",
    "rtl/quad/swp_quad.v",
    "rtl/quad/swp_quad_regs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "swp_top_tb",
    "files": [
      "rtl/top/swp_bag_tick.v",
      "rtl/top/swp_bist_ctrl.v",
      "rtl/top/swp_bm.v",
      "rtl/top/swp_bm_arbiter.v",
      "rtl/top/swp_bm_commit.v",
      "rtl/top/swp_bm_desc.v",
      "rtl/top/swp_bm_fin_queue.v",
      "rtl/top/swp_bm_find.v",
      "rtl/top/swp_bm_links.v",
      "rtl/top/swp_bm_pool.v",
      "rtl/top/swp_bm_refcount.v",
      "rtl/top/swp_reg_crossing.v",
      "rtl/top/swp_tap.v",
      "rtl/top/swp_top.v",
      "rtl/top/swp_top_regs.v",
      "rtl/top/swp_xbar.v",
      "rtl/top/swp_xbar_bank.v",
      "rtl/top/swp_xbar_gated_reg.v",
      "rtl/top/swp_xbar_read_port.v",
      "rtl/top/swp_xbar_return.v",
      "rtl/top/swp_xbar_rr.v",
      "rtl/top/swp_xbar_write_port.v",
      "tb/swp_model_pkg.sv",
      "tb/swp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=drops",
      "+test=policer",
      "+test=workload",
      "+test=line65",
      "+test=mcast",
      "+test=stall",
      "+test=mixed",
      "+test=grant",
      "+test=bist",
      "+test=resets",
      "+test=rstphase"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_quad0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/swp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/swp_quad/config.tcl",
    "sdc": [
      "constraints/swp_quad.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
