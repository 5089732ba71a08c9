# swp_quad views for the top: LEF abstract and the timing model of one corner

source flow/common/stage.tcl
source flow/common/edge_wires.tcl
set clock_tree_built 1
open_stage_corners $::env(VIEW_STAGE) [list $corner]
set_propagated_clock [all_clocks]

# Time the block on its extracted wires, with the tree's latency in every arc
read_corner_spef $build/$::env(VIEW_STAGE).spef [list $corner]
write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib

# Write the abstract once, with the metal near its edges for the trim
if {$corner eq "slow"} {
    write_abstract_lef $build/${design}_abstract.lef
    write_edge_wires $build/${design}_edge_wires.txt
}
puts "views: $corner"
