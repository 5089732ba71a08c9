# swp_top global routing, repair on the routes and antenna diodes

source flow/swp_top/stage.tcl
source flow/swp_top/congestion.tcl
source flow/common/trees.tcl
set clock_tree_built 1
open_stage_corners 7_cts $repair_corners
set_propagated_clock [all_clocks]
set_top_routing
set_dont_use $dont_use_cells
run_hook top_repair

# Put a diode beside each partition input. The partition's own wires behind the pin count into the top's antenna
# ratios, and the router's check doesn't see them.
set diodes 0
foreach quad [instances_of $quad_master] {
  set outline [$quad getBBox]
  set middle [expr {([$outline yMin] + [$outline yMax]) / 2}]
  foreach iterm [$quad getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] > $middle ? [$outline yMax] + [dbu 2] : [$outline yMin] - [dbu 6]}]
    set diode [new_cell $antenna_cell partition_input_diode_$diodes $x $y]
    join_supplies $diode
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    incr diodes
  }
}
puts "groute: $diodes diodes at partition inputs"
legalize

# Route, accepting overflow only so that it can be reported and seen
global_route -allow_congestion -congestion_report_file $build/8_congestion.rpt
set summary [open $build/8_congestion.txt w]
report_congestion $build/8_congestion.rpt $summary
report_centre_crossing $summary
close $summary

# Repair limits, setup and hold on the routed wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize
global_route -end_incremental

# Put diodes where the routes break the antenna rules
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
legalize
global_route -end_incremental

save_stage 8_groute
save_def 8_groute

estimate_parasitics -global_routing
report_stage 8_groute $repair_corners
