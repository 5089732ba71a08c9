# swp_quad detailed routing with fill, and the final database

source flow/common/stage.tcl
set clock_tree_built 1
open_stage_corners 5_1_grt $repair_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $route_layers

# Fill the rows ahead of routing, so that the router sees the fill cells' metal
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route
detailed_route -output_drc $build/5_2_route_drc.rpt -verbose 1

# Check antennas and save
check_antennas
save_stage 6_final
save_def 6_final

# Report both corners on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef
read_corner_spef $build/6_final.spef $repair_corners
report_stage 6_final $repair_corners
