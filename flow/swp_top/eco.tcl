# swp_top ECO on the routed database: repair the last misses on extracted wires

source flow/swp_top/stage.tcl
source flow/common/trees.tcl

# List {net pin} of the partition pins at which a net breaks an antenna rule, from a check's report
proc partition_antenna_pins {report quad_master} {
  set found {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line - net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line - name master]} {
      set pin [expr {$master eq $quad_master ? $name : ""}]
    } elseif {[regexp {ratio:\s+([0-9.]+)} $line - ratio] && [string match *Required* $line] == 0} {
      set last $ratio
    } elseif {[regexp {Required ratio:\s+([0-9.]+)} $line - required]} {
      if {$pin ne "" && $required > 0 && $last > $required && ![dict exists $found $pin]} {
        dict set found $pin $net
      }
    }
  }
  close $file
  return [concat {*}[lmap {pin net} $found {list $net $pin}]]
}

# Buffer a partition input just outside the partition, beside the pin, so that the pin's net is only the short
# wire from the buffer and the long wire ends at the buffer's own gate. The buffer drives the pin and the diode
# beside it alone, since a wire from it to the net's other loads would again reach the pin on the pin's layer.
proc buffer_partition_input {net_name quad iterm name} {
  set pin [$iterm getBBox]
  set outline [$quad getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $units}]
  set y [expr {([$pin yMin] > ([$outline yMin] + [$outline yMax]) / 2 ? [$outline yMax] + 4000 : [$outline yMin] - 8000) / double($units)}]
  set pin_name "[$quad getName]/[[$iterm getMTerm] getName]"
  set loads {}
  foreach load [get_pins -of_objects [get_nets $net_name]] {
    set load_name [get_full_name $load]
    if {$load_name eq $pin_name || [string match partition_*diode_*/A $load_name]} {
      lappend loads $load
    }
  }
  insert_buffer -load_pins $loads -buffer_cell $::slew_buffer -location [list $x $y] -buffer_name $name -net_name $name
}

# Give each register that captures an SRAM's read data below the setup margin its clock a buffer later. The tree
# can reach a macro's clock pin through more levels than the registers at its pins (bank 4's macro 0.48 ns after
# its capture registers on release 1.6's first layout), and no repair shortens the macro's own clock-to-output.
# A register is taken only where its own paths onward keep a slack of MIN_ONWARD; the read data reach it 6 ns
# after the edge, so its hold is not at stake. Registers on one clock net share one buffer, placed among them.
proc skew_sram_captures {margin buffer min_onward} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] || ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $start] ref_name]]} {
      continue
    }
    set register [get_cells -of_objects $end]
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$clock_pin eq "" || [get_full_name $end] ne "[get_full_name $register]/D"} {
      continue
    }
    set onward [lindex [find_timing_paths -from $clock_pin -path_delay max] 0]
    if {$onward ne "" && [get_property $onward slack] < $min_onward} {
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
  set inserted 0
  dict for {net pins} $groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }
    set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    insert_buffer -load_pins $pins -buffer_cell $buffer -location $location -buffer_name sram_skew_$inserted \
      -net_name sram_skew_$inserted
    puts "eco: [llength $pins] registers behind [get_full_name [get_cells -of_objects [lindex $pins 0]]] on $net take their clock through sram_skew_$inserted"
    incr inserted
  }
  puts "eco: $inserted clock buffers for registers that capture SRAM read data"
}

set clock_tree_built 1
open_stage_corners 9_route $repair_corners
set_propagated_clock [all_clocks]
set_top_routing
set_dont_use $dont_use_cells
run_hook top_repair
read_corner_spef $build/9_route.spef $repair_corners

# Repair limits, setup and hold on the extracted wires, and route what changed
remove_fillers
global_route -start_incremental
skew_sram_captures $eco_setup_margin $sram_skew_buffer $sram_skew_onward
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
legalize
global_route -end_incremental
detailed_route -output_drc $build/10_eco_drc.rpt -verbose 1

# Repair the antennas on the routes and route the repairs. The router cures them itself only once it has closed,
# and the partitions' pins keep it from closing.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $build/10_eco_drc.rpt -verbose 1

# Repair again on the wires as they now are, since the antenna bridges lengthened some nets, and buffer every
# net that still breaks a slew limit right at its driver, where repair left a weak driver alone
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/10_eco.spef
read_corner_spef $build/10_eco.spef $repair_corners
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
with_output_to_variable slews {report_check_types -max_slew -violators}
set buffered 0
foreach line [split $slews \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
  set location [lmap value [cell_middle $inst] {expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}}]
  insert_buffer -net [get_full_name $net] -buffer_cell $slew_buffer -location $location \
    -buffer_name slew_buffer_$buffered -net_name slew_buffer_$buffered
  incr buffered
}
puts "eco: $buffered nets over a slew limit buffered at their drivers"

# Buffer at its driver each net on a path below SLOW_DRIVER_WINDOW of slack whose driver's output slew is over
# SLOW_DRIVER_SLEW. Setup repair leaves such a driver where its kind comes in no larger size and the net runs far:
# on release 1.7's first layout a read channel's sg13g2_o21ai_1 drove 0.08 pF to loads 370 um away with a slew of
# 1.28 ns, and its path missed by 0.056 ns. The window is wider than the setup margin, since the routes that
# follow can take such a path down further: with the margin as window an sg13g2_a221oi_1 in the register port
# drove 0.1 pF at a 1.93 ns slew on the final route and left its path at +0.008 ns.
with_output_to_variable late {report_checks -path_delay max -slack_max $slow_driver_window -group_path_count 400 \
  -fields {slew} -digits 3}
set slow_nets {}
foreach line [split $late \n] {
  if {![regexp {^\s+([0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\((sg13g2_\S+)\)} $line - slew pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  if {$slew <= $slow_driver_slew || [get_property $pin direction] ne "output"} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {$net ni $slow_nets} {
    lappend slow_nets $net
  }
}
foreach net $slow_nets {
  set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
  set location [lmap value [cell_middle $inst] {expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}}]
  insert_buffer -net $net -buffer_cell $slew_buffer -location $location \
    -buffer_name slow_driver_buffer_$buffered -net_name slow_driver_buffer_$buffered
  incr buffered
}
puts "eco: [llength $slow_nets] nets of slow drivers on late paths buffered at their drivers"
legalize
global_route -end_incremental
detailed_route -output_drc $build/10_eco_drc.rpt -verbose 1

# Repair the antennas that the new routes break, with a diode beside each partition pin among them, in rounds,
# since the routes to the diodes can move other wires. The partition's own metal behind the pin counts into the
# ratio, and bridges on the top's side do not lower it enough.
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $build/10_eco_antenna_$round.rpt] == 0} {
    break
  }
  global_route -start_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  set pins [partition_antenna_pins $build/10_eco_antenna_$round.rpt $quad_master]
  foreach {net_name pin_name} $pins {
    set slash [string last / $pin_name]
    set quad [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$quad findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set box [$iterm getBBox]
    set quad [$quad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] > ([$quad yMin] + [$quad yMax]) / 2 ? [$quad yMax] + 2000 : [$quad yMin] - 6000}]
    set diode [new_cell $antenna_cell partition_diode_$diodes $x $y]
    join_supplies $diode
    [$diode findITerm A] connect [$iterm getNet]
    incr diodes
  }
  puts "eco: round $round, [expr {[llength $pins] / 2}] diodes at partition pins"
  legalize
  global_route -end_incremental
  detailed_route -output_drc $build/10_eco_drc.rpt -verbose 1
}

# Bridge the partition inputs that break a rule without the diode beside the pin. Sign-off's check can leave
# that diode out on the pin's own layer where the top's wire reaches the pin from below, so the wire on that
# layer should pass without it. The diodes are joined again and routed once the bridges stand. That route can
# move other nets onto such a pin, so the check runs again on the routed wires, with the diodes held apart,
# for three rounds. A net that the bridges cannot mend, because its wire runs into the partition on the pin's
# layer, keeps its diode, and the step below buffers each such input that sign-off judges without it.
for {set round 1} {$round <= 3} {incr round} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match partition_*diode_* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend held $iterm $net [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
  set bridged [check_antennas -report_file $build/10_eco_antenna_undiode_$round.rpt]
  puts "eco: round $round, [expr {[llength $held] / 3}] partition pin diodes held apart, $bridged nets break a rule without them"
  if {$bridged} {
    global_route -start_incremental
    repair_antennas $antenna_cell -jumper_only -ratio_margin $antenna_margin
    global_route -end_incremental
    detailed_route -output_drc $build/10_eco_drc.rpt -verbose 1
  }
  foreach {iterm net kept} $held {
    $iterm connect $net
    $net setDoNotTouch $kept
  }
  if {!$bridged} {
    break
  }
  detailed_route -output_drc $build/10_eco_drc.rpt -verbose 1
}
if {$bridged} {
  foreach {net_name pin_name} [partition_antenna_pins $build/10_eco_antenna_undiode_3.rpt $quad_master] {
    puts "eco: $net_name to $pin_name keeps its diode"
  }
}

# Buffer each partition input whose wire reaches the pin from below and carries more pin-layer metal than
# the rule allows the pin's gate without the diode. Sign-off's check leaves that diode out, while this stage's
# check still counts it and so cannot see such a net. The buffer stands just outside the partition and drives
# the pin and its diode; the long wire then ends at the buffer's own gate, which the repair below sees.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set shape [odb::dbShape]
set input_buffers 0
foreach quad [$block getInsts] {
  if {[[$quad getMaster] getName] ne $quad_master} {
    continue
  }
  foreach iterm [$quad getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set area 0.0
    set from_below 0
    set walker [odb::dbWireShapeItr]
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      if {![$shape isVia]} {
        if {[[$shape getTechLayer] getName] eq $pin_layer} {
          set area [expr {$area + double([$shape xMax] - [$shape xMin]) * ([$shape yMax] - [$shape yMin]) / $units / $units}]
        }
        continue
      }
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getTopLayer] getName] eq $pin_layer &&
          $x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} {
        set from_below 1
      }
    }
    if {!$from_below || $area <= $input_antenna_area} {
      continue
    }
    puts "eco: [$net getName] reaches [$quad getName]/[[$iterm getMTerm] getName] from below with [format %.1f $area] um2 of $pin_layer, buffered"
    buffer_partition_input [$net getName] $quad $iterm partition_input_buffer_$input_buffers
    incr input_buffers
  }
}
puts "eco: $input_buffers partition inputs buffered beside their pins"
if {$input_buffers} {
  global_route -start_incremental
  legalize
  global_route -end_incremental
  detailed_route -output_drc $build/10_eco_drc.rpt -verbose 1
  global_route -start_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_route -end_incremental
  detailed_route -output_drc $build/10_eco_drc.rpt -verbose 1
}

# Fill again and check
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build/10_eco_antenna.rpt

# Save the database, with the strips' fences for a later ECO round
save_stage final

# The fences served placement alone: the hand-off DEF carries none, and the placement is checked again without them
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
check_placement -verbose

# Save the DEF and the netlist
save_def final
write_verilog $build/final.v

# Extract, with each corner's capacitance spread as sign-off reads it
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
file copy -force $build/final.spef $build/final_typ.spef
read_corner_spef $build/final.spef $repair_corners
report_stage final $repair_corners
