# swp_top placement
source [file dirname [info script]]/settings.tcl
read_db $results/4_grid.odb
set block [ord::get_db_block]

# Read the slow timing views, the partition's as it was handed off
read_liberty [cell_lib slow]
foreach master $srams {
  read_liberty [macro_view $master lib slow]
}
read_liberty $::env(TOP_QUAD_LIB)
source $platform_dir/setRC.tcl
set timing_driven [expr {$::env(TOP_SDC) ne ""}]
if {$timing_driven} {
  read_sdc $::env(TOP_SDC)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Buffer the ports, which puts the stream repeaters at their pins
buffer_ports -buffer_cell $port_buffer

# Spread the cells
if {$timing_driven} {
  global_placement -density $place_density -routability_driven -timing_driven
} else {
  global_placement -density $place_density -routability_driven
}

# Repair slew, load and long wires, then legalize
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
check_placement -verbose

# Report the placed cells
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
  }
}
puts [format "Placed %d cells, %.0f um2" $cells $cell_area]

write_db $results/5_place.odb
write_def $results/5_place.def
