# swp_quad clock tree and timing repair at the slow and fast corners

source flow/common/stage.tcl
open_stage_corners 3_place $repair_corners

set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells

# Build the tree, the SRAMs' clock pins among its sinks; a hook may add the tool's own options
set clock_tree_options {}
run_hook before_clock_tree
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$clock_tree_options
report_cts -out_file $build/4_1_cts_tree.rpt

# Read the constraints again behind the tree, so that port budgets count from the mean clock arrival
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

run_hook repair_behind_tree

# Repair limits, then setup and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_options

# Legalize what the repairs added
detailed_placement
check_placement -verbose
save_stage 4_1_cts

# Report both corners, and the tree's latency and skew
estimate_parasitics -placement
report_clock_latency > $build/4_1_cts_latency.rpt
report_clock_skew >> $build/4_1_cts_latency.rpt
report_stage 4_1_cts $repair_corners
