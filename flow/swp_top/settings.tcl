# swp_top settings

# Inputs and threads
set netlist $::env(TOP_NETLIST)
set quad_lef $::env(TOP_QUAD_LEF)
set quad_views $::env(TOP_QUAD_VIEWS)
set results [file normalize $::env(TOP_RESULTS)]
set_thread_count $::env(TOP_THREADS)
file mkdir $results

# Kit, the same views as the partition's
source [file dirname [info script]]/../common/kit.tcl
set site CoreSite
set row_height 3.78
set site_width 0.48

# Macros
set quad_master swp_quad
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set link_master RM_IHPSG13_2P_512x16_c2_bm_bist
set desc_master RM_IHPSG13_1P_256x64_c2_bm_bist
set srams [list $bank_master $link_master $desc_master]

# Floorplan bands, south to north, whose names the floorplan keeps in the database
set band_names {corridor partitions crossbar_strip row_a bank_strip row_b north_margin}
set corridor_height 80.0
set channel_width 20.0
set edge_margin 20.0
set crossbar_strip_min 80.0
set bank_strip_min 80.0
set macro_gap 25.0
# The north margin holds the two tap straps, each wide enough to spread a tap's current along the edge
set north_margin 70.0
set logic_utilization 0.60
# Three rows along each macro edge stay free of cells for the pins' wires
set macro_halo 11.34

# The crossbar strip is sized for its wires rather than its cells. About 1,700 nets cross the die's centre line
# there (the crossbar's write and read buses, the buffer manager's and the register bus to the far partitions),
# and the strip's Metal3 and Metal5 tracks carry them at this utilization; at 60% the strip would be 272 um high
# and the global route over 100,000 tracks short. At 38.3% the strip routed clean with setup and hold met.
set crossbar_utilization 0.383
# The die stays within the 11.55 mm2 that signoff/pending gives for the outline's miss: where the partitions grow,
# the crossbar strip gives up the rows that the bound takes
set die_area_bound 11.55e6

# Macro rows, west to east. Row A holds the cell-link and descriptor memories beside the buffer manager, so
# only the banks of row B send their requests and read data across it.
set row_a_macros {bank0 bank1 link descriptors bank2}
set row_b_macros {bank3 bank4 bank5 bank6 bank7}

# Logic in the bank strip: beside each bank of row B its wrapper, whose register captures the read data at the
# pins, its BIST engine and the gates that synthesis drew out of the engine to the bank's own level; then the units
# listed. The bank's arbiters, input registers and write data multiplexer stay in the crossbar strip with the
# channels that they serve, so that each bank's 64 bits cross row A instead of the four write channels' 256. The
# BIST controller sits between the two macro rows, whose ten engines it starts and reads.
set bank_side_units {u_sram u_mbist}
set bank_strip_units {u_bist_ctrl}

# Pins
set stream_pin_layer Metal2
set west_pin_layer Metal3
set west_pin_spacing 2.0
set west_pin_slot 2.2

# Routing layers, and the share of each layer's tracks that global routing leaves for detailed routing. Metal2
# keeps most for the cells' pins; Metal3 gives up less, because the strips are short of horizontal tracks.
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set route_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set report_limit 20000

# Layers that the partitions route themselves, kept free of the top's wires but for a strip at each pin edge
set partition_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_clearance 1.0

# Tracks: Metal1 to Metal5 on the cells' grid, TopMetal1 at the layer's own pitch, width plus spacing
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_metal1_pitch 3.28
set top_metal1_offset 1.64

# Power grid
set strap_share 0.10
set strap_spacing 2.0
set strap_clearance 2.0
set spread_width 10.0
set spread_pitch 60.0
set spread_gap 5.0
set tap_width 25.0
set taps_per_rail 6
set tap_length 10.0
set sram_strap_width 3.0
set sram_strap_pitch 60.0
set sram_strap_offset 15.0

# Repairs buffer wires that cross the die, where a stage of sg13g2_buf_1 takes up to 0.9 ns. The resets' path
# through the synchronizers' test bypass crosses it twice, and such stages made it miss recovery in shift and
# capture.
lappend dont_use_cells sg13g2_buf_1

# Placement
set place_density 0.40
set port_buffer sg13g2_buf_4
set max_wire_length 600

# Scan: every flop but the TAP's, whose clock is tck, and chains that start in the partitions
set scan_clocks {clk reg_clk}
set scan_band_height 15.12
set scan_port_buffer sg13g2_buf_4
set sync_first_stages {*/stage1*}

# Scan enable and reset trees within the kit's fanout, leaves and inner buffers
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8}

# Reset chains from the rst_n port to its synchronizer and from there to the partitions: a repeater every step,
# the last one just north of the partition's pin
set reset_branch_buffer sg13g2_buf_8
set reset_branch_step 400.0
set reset_branch_reach 8.0
set max_fanout 8

# Read return multiplexers, where the eight banks' read data converges, placed with room beside each cell
set padded_units {u_xbar/g_channel*.u_return/*}
set padding_sites 4

# Clock trees: leaves within the kit's fanout of 8, and a buffer for each clock that the tree builder leaves
# unbuffered because it has this few sinks
set cts_cluster_size 8
set small_clock_sinks 10
set small_clock_buffer sg13g2_buf_4

# Timing repair at both corners: the SRAMs' data inputs need about 0.1 ns more hold than the flow shows
set repair_corners {slow fast}
set setup_margin 0.1
set hold_margin 0.1
set shift_hold_margin 0.05

# Repair margins on the routed database, where estimates no longer add their own. Sign-off read the long
# register bus paths to the far partition 0.09 ns slower than the flow's extraction.
set eco_setup_margin 0.15
set eco_hold_margin 0.03
# A register that captures an SRAM's read data below the ECO's setup margin takes its clock through one such
# buffer, where its own paths onward keep this slack in ns
set sram_skew_buffer sg13g2_buf_2
set sram_skew_onward 1.0

# Slew limits keep a fifth in hand on the routed database, because sign-off's extraction read two SRAM data
# inputs 8% slower than the flow's and over the macro's limit
set eco_slew_margin 20
set slew_buffer sg13g2_buf_4
# Output slew above which the ECO buffers a driver on a path below the window's slack (ns)
set slow_driver_slew 0.8
set slow_driver_window 0.5

# Antenna diodes and fill
set antenna_margin 10

# Partition inputs reached from below: the pin layer and the metal area above which the ECO buffers the pin. The
# partitions' input gates are about 0.18 um2, so 30 um2 stays below the ratio of 200 that the rule allows.
set pin_layer Metal4
set input_antenna_area 30.0

# Outline of a variant, whose settings replace the release's above
if {[info exists ::env(TOP_OUTLINE)] && $::env(TOP_OUTLINE) ne ""} {
  source [file dirname [info script]]/outline_$::env(TOP_OUTLINE).tcl
}

# Helpers that every stage uses
source [file dirname [info script]]/database.tcl
