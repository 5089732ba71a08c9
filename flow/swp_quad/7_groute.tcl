# swp_quad global routing, repair on the routes and antenna diodes

source flow/common/stage.tcl
set clock_tree_built 1
open_stage_corners 4_cts $repair_corners
set_propagated_clock [all_clocks]

set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, accepting overflow only so that it can be reported and seen
global_route -allow_congestion -congestion_report_file $build/5_1_congestion.rpt

run_hook repair_behind_tree

# Repair limits, setup and hold on the routed wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_options
detailed_placement
global_route -end_incremental

# Put diodes where the routes break the antenna rules
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

save_stage 5_1_grt
save_def 5_1_grt

estimate_parasitics -global_routing
report_stage 5_1_grt $repair_corners
