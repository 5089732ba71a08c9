# swp_quad layout settings

set design swp_quad

# Macros, named by master
set vl_table_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set queue_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set macros [list $vl_table_macro $queue_macro]

# Floorplan: the outline holds the synthesized logic, grown to scan flops, at 62% beside the macros, at 1:1.4
set die_width 1030.0
set die_height 1442.0
set core_margin 2.0
set target_utilization 0.62
set target_aspect 1.4
set macro_halo 10.0
set macro_channel 110.0
set min_side_gap 75.0

# Pins
set pin_layer Metal4
set pin_pitch 0.96
set stream_lane_pins {rx_tdata rx_tvalid rx_tlast rx_tuser rx_tready tx_tdata tx_tvalid tx_tlast tx_tuser tx_tready}
set north_pin_groups {
    {fbw_* fbr_*}
    {bm_*}
    {lk_*}
    {enq_*}
    {rb_*}
    {bist_*}
    {clk rst_n test_mode bag_tick quad_id*}
    {scan_en scan_in* scan_out*}
}

# Power grid
set rail_width 0.44
set stripe_width 8.0
set stripe_pairs 24
set sram_strap_width 2.0
set sram_strap_pitch 15.0

# Placement
set place_density 0.65
