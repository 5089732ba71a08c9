# swp_quad detailed routing with fill, repair on the extracted wires, and the final database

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

check_antennas
save_stage 6_1_route

# Time both corners on the extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_1_route.spef
read_corner_spef $build/6_1_route.spef $repair_corners
report_stage 6_1_route $repair_corners

run_hook repair_behind_tree

# Repair the slew, setup and hold misses that the extracted wires show, and route the changes. Global routing
# estimates some long nets short, and a weak driver left on one then breaks the slew limit.
set_dont_use $dont_use_cells
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_timing_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_options
detailed_placement
filler_placement $fill_cells
global_connect
global_route -end_incremental
detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1

# Put diodes where the new routes break the antenna rules
if {[check_antennas -report_file $build/6_eco_antenna.rpt] > 0} {
    remove_fillers
    global_route -start_incremental
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
    check_antennas
}
check_placement -verbose
save_stage 6_final
save_def 6_final

# Report both corners on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef
read_corner_spef $build/6_final.spef $repair_corners
report_stage 6_final $repair_corners
