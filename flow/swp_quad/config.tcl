# swp_quad layout settings

set design swp_quad

# Macros, named by master
set vl_table_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set queue_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set macros [list $vl_table_macro $queue_macro]

# Floorplan: the outline holds the synthesized logic, grown to scan flops, at 62% beside the macros, at 1:1.4.
# The floorplan derives it from the netlist, on whole sites and rows.
set site_width 0.48
set row_height 3.78
set core_margin 2.0
set target_utilization 0.62
set target_aspect 1.4
set macro_halo 10.0
set macro_channel 110.0
set min_side_gap 75.0

# Utilization beside the macros once scan, the trees and repair have added their cells
set max_utilization 72.0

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
# The stripes repeat at a 24th of the pitch at which the top places the partitions, the width and a 20 um channel
# on whole sites, so that the top's straps continue the stripes of every copy
set partition_channel 20.0
set stripes_per_pitch 24
# Metal5 straps every eight rows, each in the middle of a row, and over the macros every 15 um
set core_strap_width 1.2
set core_strap_pitch 30.24
set sram_strap_width 2.0
set sram_strap_pitch 15.0

# Placement, with the columns beside the upper macro at most half full
set place_density 0.70
set column_density 50
set column_reach 20.0

# Scan: chains in strips, ordered in bands of four rows, none ending on a synchronizer's first stage
set scan_band_height 15.12
set scan_port_buffer sg13g2_buf_4
set sync_first_stages {*/stage1*}

# Scan enable and reset trees within the kit's fanout, leaves and inner buffers
set tree_buffers {sg13g2_buf_2 sg13g2_buf_8}
set max_fanout 8

# Reset trees: a repeater every 200 um on each long branch, so that their delay follows from the distances they span.
# Their leaves are stronger than the scan enable's, because each of a leaf's eight branches can be a step long.
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
set reset_repeater sg13g2_buf_8
set reset_repeater_step 200.0

# Clock tree: leaves within the kit's fanout of 8. No buffer distance is given, because 160 um and 300 um deepened
# the tree from 9 levels to 29 and 15 and added 0.5 ns of latency, with no gain in skew.
set cts_cluster_size 8

# Timing repair: the SRAMs' data inputs need about 0.1 ns more hold than the flow shows
set repair_corners {slow fast}
set setup_margin 0.1
set hold_margin 0.1
set shift_hold_margin 0.05

# Repair on the routed wires
set eco_setup_margin 0.1
set eco_slew_margin 20

# Routing: Metal2 to Metal5, with room left on the lower layers, which the pins and the tracks' offset crowd
set route_layers Metal2-Metal5
set route_adjustments {Metal2 0.4 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
