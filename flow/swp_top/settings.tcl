# swp_top settings

# Inputs and threads
set netlist $::env(TOP_NETLIST)
set quad_lef $::env(TOP_QUAD_LEF)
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

# Floorplan bands, south to north
set corridor_height 80.0
set channel_width 20.0
set edge_margin 20.0
set crossbar_strip_min 80.0
set macro_gap 25.0
set interface_gap 40.0
set row_clearance 10.0
set north_margin 15.0
set logic_utilization 0.60

# Pins
set stream_pin_layer Metal2
set west_pin_layer Metal3
set west_pin_spacing 2.0

# Routing layers, and the share of each layer's tracks that global routing leaves for detailed routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set report_limit 20000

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
set tap_width 4.0
set taps_per_rail 6
set tap_length 10.0
set sram_strap_width 3.0
set sram_strap_pitch 60.0
set sram_strap_offset 15.0

# Placement
set place_density 0.65
set port_buffer sg13g2_buf_4
set max_wire_length 600

# Names of the bands, kept in the database by the floorplan stage
set band_names {corridor partitions crossbar_strip row_a bank_strip row_b north_margin}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc band {name} {
  set block [ord::get_db_block]
  set low [[odb::dbDoubleProperty_find $block band.$name.low] getValue]
  set high [[odb::dbDoubleProperty_find $block band.$name.high] getValue]
  return [list $low $high]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}
