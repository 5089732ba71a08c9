# swp_quad repair in shift mode: hold of the scan chains, and the bound on rst_n where the synchronizers are bypassed

source flow/common/stage.tcl
set clock_tree_built 1
open_stage_corners 4_1_cts $repair_corners
set_propagated_clock [all_clocks]

set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells

run_hook repair_behind_tree

# Repair setup, which binds only the 8 ns bound from rst_n to the clears here, and hold with scan_en free, so that
# each flop's output reaches the next scan input late enough
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_options
repair_timing -hold -hold_margin $shift_hold_margin {*}$repair_timing_options

detailed_placement
check_placement -verbose
save_stage 4_cts
save_def 4_cts

estimate_parasitics -placement
report_stage 4_cts_shift $repair_corners
