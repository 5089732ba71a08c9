# swp_top views for chip integration: LEF abstract and the timing model of one corner

source flow/swp_top/stage.tcl
source flow/common/edge_wires.tcl
set clock_tree_built 1
open_stage_corners final [list $corner]
set_propagated_clock [all_clocks]

# Time the block on the extraction that the ECO stage wrote for this corner, with the tree's latency in every arc
read_spef -corner $corner $build/final_$corner.spef
write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib

# Write the abstract once, with the metal near its edges for the trim
if {$corner eq "slow"} {
  write_abstract_lef $build/${design}_abstract.lef
  write_edge_wires $build/${design}_edge_wires.txt
}
puts "views: $corner"
