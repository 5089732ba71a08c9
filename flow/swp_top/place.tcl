# swp_top placement
source [file dirname [info script]]/settings.tcl
read_db $results/4_grid.odb
set block [ord::get_db_block]

# Read the slow timing views, the partition's as it was handed off
read_liberty [cell_lib slow]
foreach master $srams {
  read_liberty [macro_view $master lib slow]
}
read_liberty $::env(TOP_QUAD_LIB)
source $platform_dir/setRC.tcl
set timing_driven [expr {$::env(TOP_SDC) ne ""}]
if {$timing_driven} {
  read_sdc $::env(TOP_SDC)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells
run_hook top_repair

# Swap the flops for scan flops ahead of placement, so that it sees their size and delay
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/regions.tcl
swap_scan_flops $scan_twins $scan_clocks

# Keep the top's wires off the partitions below TopMetal1, which the partition routes itself, whatever its
# abstract leaves open; a strip along each edge stays free for the pins
foreach quad [instances_of $quad_master] {
  set box [$quad getBBox]
  foreach layer $partition_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [expr {[$box yMin] + [dbu $pin_clearance]}] [$box xMax] [expr {[$box yMax] - [dbu $pin_clearance]}]
  }
}

# Spread the cells where the banks' read data converges, so that their pins do not crowd the wires that pass
set padded {}
foreach inst [$block getInsts] {
  foreach pattern $padded_units {
    if {[string match $pattern [$inst getName]]} {
      lappend padded [$inst getName]
      break
    }
  }
}
if {[llength $padded]} {
  set_placement_padding -instances $padded -left $padding_sites -right $padding_sites
}
puts "Padded [llength $padded] cells by $padding_sites sites a side"

# Put each port's buffer with its logic: streams in the corridor, the rest in the crossbar strip
proc group_port_buffers {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET}} {
      continue
    }
    set group [$block findGroup [expr {[regexp {^(rx|tx)_} [$bterm getName]] ? "corridor" : "crossbar_strip"}]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL" && [string match CORE* [[$inst getMaster] getType]]} {
        $group addInst $inst
      }
    }
  }
}

# Buffer the ports, which puts the stream repeaters at their pins
buffer_ports -buffer_cell $port_buffer
group_port_buffers

# Spread the cells. Placement adds no buffers of its own here, because they would join no fence and
# legalizing would push them out of the strips; repair adds them after, and they join the fence they stand in.
if {$timing_driven} {
  global_placement -density $place_density -routability_driven -timing_driven -keep_resize_below_overflow 0
} else {
  global_placement -density $place_density -routability_driven
}

# Stitch the chains by placement
set chains [stitch_top_chains $scan_twins $lockup_latch $tie_high_cell $scan_port_buffer $scan_band_height \
  $sync_first_stages $quad_master [partition_chain_lengths $quad_views/scan_chains.tsv $lockup_latch] \
  $results/scan_chains.tsv]

# Read the constraints again, so that they find the lockup latches
if {$timing_driven} {
  read_sdc $::env(TOP_SDC)
}

# Drive every scan enable, the partitions' and the clock gates' too, from one tree of buffers at the port
set scan_enable [$block findBTerm scan_en]
set pin [lindex [[lindex [$scan_enable getBPins] 0] getBoxes] 0]
set scan_enables [lmap flop [scan_flops $scan_twins] {$flop findITerm SCE}]
set tree [rebuild_tree [$scan_enable getNet] [expr {([$pin xMin] + [$pin xMax]) / 2}] \
  [expr {([$pin yMin] + [$pin yMax]) / 2}] $max_fanout {*}$tree_buffers scan_enable $scan_enables]
[lindex $tree 0] setDoNotTouch 1

# Run a chain of repeaters from a driver at x y to loads at to_x to_y, a repeater every reset_branch_step um, kept
# from later repair. The first repeater stands at the driver, so that the driver sees no long wire.
proc reset_chain {net x y to_x to_y loads prefix} {
  set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set stages [expr {max(1, int(ceil($length / double([dbu $::reset_branch_step]))))}]
  set buffers {}
  set from $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage - 1) / $stages}]
    set buffer [new_cell $::reset_branch_buffer ${prefix}_$stage [expr {$x + $fraction * ($to_x - $x)}] \
      [expr {$y + $fraction * ($to_y - $y)}]]
    join_supplies $buffer
    [$buffer findITerm A] connect $from
    set from [new_net ${prefix}_${stage}_net]
    [$buffer getFirstOutput] connect $from
    lappend buffers $buffer
  }
  foreach iterm $loads {
    $iterm connect $from
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
    [[$buffer getFirstOutput] getNet] setDoNotTouch 1
  }
  return $buffers
}

# Run rst_n from its port buffer to the reset synchronizer on a chain of its own. In the test modes the
# synchronizer passes it straight on, and the path to the partitions' registers has one clk period.
set branches {}
set port_loads [lmap iterm [[[$block findBTerm rst_n] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] != 1} {
  error "rst_n drives [llength $port_loads] pins, not its port buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]
set net [[$port_buffer getFirstOutput] getNet]
lassign [repeater_loads $net] loads repeaters
foreach repeater $repeaters {
  set output [[$repeater getFirstOutput] getNet]
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $output
}
foreach iterm $loads {
  $iterm disconnect
}
lassign [cell_centre $port_buffer] x y
set to_x [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [cell_centre [$iterm getInst]] 0}]] / [llength $loads]}]
set to_y [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [cell_centre [$iterm getInst]] 1}]] / [llength $loads]}]
lappend branches {*}[reset_chain $net $x $y $to_x $to_y $loads reset_port]
puts "place: rst_n reaches [llength $loads] pins through [llength $branches] repeaters"

# Drive the registers' clears from trees of buffers at the reset synchronizers, so that the bound on the
# resets in the test modes is not spent in chains of repair buffers. The partitions' resets leave each
# synchronizer on branches of their own, since in the test modes the partitions' own trees follow them within
# the same bound.
set index 0
foreach net [tree_roots RESET_B [expr {$max_fanout * $max_fanout}]] {
  lassign [cell_centre [[$net getFirstOutput] getInst]] x y
  lassign [repeater_loads $net] loads repeaters
  set quad_pins {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] eq $quad_master} {
      $iterm disconnect
      lappend quad_pins $iterm
    }
  }
  rebuild_tree $net $x $y $max_fanout {*}$tree_buffers reset_tree_[incr index]
  set branch 0
  foreach iterm $quad_pins {
    set box [$iterm getBBox]
    set to_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set to_y [expr {[$box yMax] + [dbu $reset_branch_reach]}]
    lappend branches {*}[reset_chain $net $x $y $to_x $to_y [list $iterm] reset_branch_${index}_[incr branch]]
  }
  puts "place: [$net getName] drives [llength $quad_pins] partition pins on branches of their own"
}

# Repair slew, load and long wires, then legalize
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
join_strip_regions
detailed_placement

puts "place: [llength $branches] repeaters on the reset chains kept from repair"

# Repair setup, mostly on the long reset and bus nets that design repair buffered as chains
estimate_parasitics -placement
set repair_wns [sta::worst_slack_cmd max]
set repair_tns [sta::total_negative_slack_cmd max]
if {$timing_driven} {
  repair_timing -setup
  join_strip_regions
  detailed_placement
}
check_placement -verbose

# Report the placed cells by band
set bands [dict create]
set rows [dict create]
foreach name $band_names {
  dict set bands $name 0.0
  dict set rows $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set y [um [lindex [$inst getLocation] 1]]
  foreach name $band_names {
    lassign [band $name] low high
    if {$y >= $low && $y < $high} {
      dict set bands $name [expr {[dict get $bands $name] + [um [$master getWidth]] * [um [$master getHeight]]}]
      break
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [$box yMin]]
  foreach name $band_names {
    lassign [band $name] low high
    if {$y >= $low && $y < $high} {
      dict set rows $name [expr {[dict get $rows $name] + [um [$box dx]] * [um [$box dy]]}]
      break
    }
  }
}
set summary [open $results/5_place_summary.txt w]
puts $summary "Placed cells by band"
foreach name $band_names {
  set free [dict get $rows $name]
  puts $summary [format "  %-15s %9.0f um2 of cells in %9.0f um2 of rows, %5.1f%%" $name [dict get $bands $name] \
    $free [expr {$free > 0 ? 100.0 * [dict get $bands $name] / $free : 0.0}]]
}

# Report setup at the slow corner, with ideal clocks and wires estimated from placement
if {$timing_driven} {
  puts $summary [format "Setup before timing repair: WNS %.3f ns, TNS %.2f ns" [expr {1e9 * $repair_wns}] \
    [expr {1e9 * $repair_tns}]]
  estimate_parasitics -placement
  puts $summary [format "Setup at placement: WNS %.3f ns, TNS %.2f ns, %d failing endpoints" \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [sta::endpoint_violation_count max]]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 3 > $results/5_place_setup.rpt
}

# Report the chains
set totals [lmap chain $chains {expr {[lindex $chain 1] + [lindex $chain 2]}}]
set mean [expr {[tcl::mathop::+ {*}$totals] / double([llength $totals])}]
puts $summary [format "Scan: %d chains of %d to %d flops, mean %.1f, %.2f%% apart" [llength $chains] \
  [tcl::mathfunc::min {*}$totals] [tcl::mathfunc::max {*}$totals] $mean \
  [expr {100.0 * ([tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]) / $mean}]]
foreach chain $chains {
  lassign $chain index partition top clocks
  puts $summary [format "  chain %2d: %4d in the partition, %4d at the top on %s" $index $partition $top $clocks]
}
close $summary
puts [read [open $results/5_place_summary.txt]]

write_db $results/5_place.odb
write_def $results/5_place.def
