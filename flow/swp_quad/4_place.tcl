# swp_quad placement at 125 MHz

source flow/common/stage.tcl
open_stage 2_3_grid

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use_cells

# Buffer every port, so that the outside sees one known driver and load
buffer_ports -inputs -outputs

# Spread the cells, weighting nets by slack
global_placement -timing_driven -density $place_density
run_hook after_global_placement

# Repair slew, load and fanout on the placed wires
estimate_parasitics -placement
repair_design

# Legalize and refine
detailed_placement
improve_placement
check_placement -verbose
save_stage 3_place
save_def 3_place

# Report setup at the slow corner, with the constraints' derates and uncertainty
estimate_parasitics -placement
report_design_area
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
    > $build/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place_electrical.rpt
set summary [open $build/3_place_summary.txt w]
puts $summary [format "wns_ns %.3f" [worst_slack -max]]
puts $summary [format "tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $summary
run_hook after_place
