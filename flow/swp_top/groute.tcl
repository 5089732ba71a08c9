# swp_top trial global route on the placement
source [file dirname [info script]]/settings.tcl
read_db $results/5_place.odb
set block [ord::get_db_block]

# Read the slow timing views and the constraints
read_liberty [cell_lib slow]
foreach master $srams {
  read_liberty [macro_view $master lib slow]
}
read_liberty $::env(TOP_QUAD_LIB)
source $platform_dir/setRC.tcl
read_sdc $::env(TOP_SDC)

# Route the signals through TopMetal1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/6_congestion.rpt -allow_congestion -critical_nets_percentage 0 -verbose
write_db $results/6_groute.odb

# Check overflow over row A and at the corridor's centre
source [file dirname [info script]]/congestion.tcl
set summary [open $results/6_congestion.txt w]
report_congestion $results/6_congestion.rpt $summary
report_centre_crossing $summary

# Count the segments across the centre line and the outer channels, and draw the overflow
report_layer_overflow $summary
report_cut_crossing $summary $results/6_crossing.tsv
write_congestion_map $results/6_congestion.png

# Report setup with wires estimated from the global routes
estimate_parasitics -global_routing
puts $summary [format "Setup at global route: WNS %.3f ns, TNS %.2f ns, %d failing endpoints" \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
  [sta::endpoint_violation_count max]]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 3 > $results/6_groute_setup.rpt
close $summary
puts [read [open $results/6_congestion.txt]]
