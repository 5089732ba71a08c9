-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
rtl/common/swp_clock_gate.v
rtl/common/swp_mbist.v
rtl/common/swp_reset_sync.v
rtl/common/swp_sram_256x64.v
rtl/common/swp_sram_512x16_2p.v
rtl/common/swp_sram_512x32_2p.v
rtl/common/swp_sram_512x64.v
rtl/common/swp_sync.v
rtl/quad/swp_egress.v
rtl/quad/swp_egress_intake.v
rtl/quad/swp_egress_lane.v
rtl/quad/swp_egress_regs.v
rtl/quad/swp_ingress.v
rtl/quad/swp_ingress_alloc.v
rtl/quad/swp_ingress_fin.v
rtl/quad/swp_ingress_lane.v
rtl/quad/swp_ingress_regs.v
rtl/quad/swp_ingress_write.v
rtl/quad/swp_policer.v
rtl/quad/swp_quad.v
rtl/quad/swp_quad_regs.v
rtl/top/swp_bag_tick.v
rtl/top/swp_bist_ctrl.v
rtl/top/swp_bm.v
rtl/top/swp_bm_arbiter.v
rtl/top/swp_bm_commit.v
rtl/top/swp_bm_desc.v
rtl/top/swp_bm_fin_queue.v
rtl/top/swp_bm_find.v
rtl/top/swp_bm_links.v
rtl/top/swp_bm_pool.v
rtl/top/swp_bm_refcount.v
rtl/top/swp_reg_crossing.v
rtl/top/swp_tap.v
rtl/top/swp_top.v
rtl/top/swp_top_regs.v
rtl/top/swp_xbar.v
rtl/top/swp_xbar_bank.v
rtl/top/swp_xbar_gated_reg.v
rtl/top/swp_xbar_read_port.v
rtl/top/swp_xbar_return.v
rtl/top/swp_xbar_rr.v
rtl/top/swp_xbar_write_port.v
tb/swp_model_pkg.sv
tb/swp_top_tb.sv
