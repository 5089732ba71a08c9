# swp_top stage set-up

source flow/common/stage.tcl
source flow/swp_top/regions.tcl

# Read the partition's view of the same corner beside the kit's
proc read_timing_views {} {
  read_liberty [cell_lib $::corner]
  foreach macro $::macros {
    read_liberty [macro_view $macro lib $::corner]
  }
  read_liberty $::quad_views/swp_quad_$::corner.lib
}

proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [cell_lib $corner]
    foreach macro $::macros {
      read_liberty -corner $corner [macro_view $macro lib $corner]
    }
    read_liberty -corner $corner $::quad_views/swp_quad_$corner.lib
  }
}

# Set the routing layers and the share of tracks left to detailed routing
proc set_top_routing {} {
  set layers $::min_routing_layer-$::max_routing_layer
  set_routing_layers -signal $layers -clock $layers
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Legalize, the cells that the flow put in joining the strip they stand in
proc legalize {} {
  join_strip_regions
  detailed_placement
  check_placement -verbose
}
