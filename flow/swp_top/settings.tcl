# swp_top settings

# Inputs and threads
set netlist $::env(TOP_NETLIST)
set quad_lef $::env(TOP_QUAD_LEF)
set quad_views $::env(TOP_QUAD_VIEWS)
set results [file normalize $::env(TOP_RESULTS)]
set_thread_count $::env(TOP_THREADS)
file mkdir $results

# Kit, the same views as the partition's
source [file dirname [info script]]/../common/kit.tcl
set site CoreSite
set row_height 3.78
set site_width 0.48

# Macros
set quad_master swp_quad
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set link_master RM_IHPSG13_2P_512x16_c2_bm_bist
set desc_master RM_IHPSG13_1P_256x64_c2_bm_bist
set srams [list $bank_master $link_master $desc_master]

# Floorplan bands, south to north
set corridor_height 80.0
set channel_width 20.0
set edge_margin 20.0
set crossbar_strip_min 80.0
set bank_strip_min 80.0
set macro_gap 25.0
# The north margin holds the two tap straps, each wide enough to spread a tap's current along the edge
set north_margin 70.0
set logic_utilization 0.60
# Three rows along each macro edge stay free of cells for the pins' wires
set macro_halo 11.34

# The crossbar strip is sized for its wires rather than its cells. About 1,700 nets cross the die's centre line
# there (the crossbar's write and read buses, the buffer manager's and the register bus to the far partitions),
# and the strip's Metal3 and Metal5 tracks carry them only at this utilization; at 60% the strip would be
# 272 um high and the global route over 100,000 tracks short.
set crossbar_utilization 0.28

# Macro rows, west to east. Row A holds the cell-link and descriptor memories beside the buffer manager, so
# only the banks of row B send their requests and read data across it.
set row_a_macros {bank0 bank1 link descriptors bank2}
set row_b_macros {bank3 bank4 bank5 bank6 bank7}

# Logic in the bank strip: beside each bank of row B its wrapper, whose register captures the read data at the
# pins, its BIST engine and the gates that synthesis drew out of the engine to the bank's own level; then the units
# listed. The bank's arbiters, input registers and write data multiplexer stay in the crossbar strip with the
# channels that they serve, so that each bank's 64 bits cross row A instead of the four write channels' 256.
set bank_side_units {u_sram u_mbist}
set bank_strip_units {}

# Pins
set stream_pin_layer Metal2
set west_pin_layer Metal3
set west_pin_spacing 2.0
set west_pin_slot 2.2

# Routing layers, and the share of each layer's tracks that global routing leaves for detailed routing. Metal2
# keeps most for the cells' pins; Metal3 gives up less, because the strips are short of horizontal tracks.
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set route_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set report_limit 20000

# Layers that the partitions route themselves, kept free of the top's wires but for a strip at each pin edge
set partition_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_clearance 1.0

# Tracks: Metal1 to Metal5 on the cells' grid, TopMetal1 at the layer's own pitch, width plus spacing
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_metal1_pitch 3.28
set top_metal1_offset 1.64

# Power grid
set strap_share 0.10
set strap_spacing 2.0
set strap_clearance 2.0
set spread_width 10.0
set spread_pitch 60.0
set spread_gap 5.0
set tap_width 25.0
set taps_per_rail 6
set tap_length 10.0
set sram_strap_width 3.0
set sram_strap_pitch 60.0
set sram_strap_offset 15.0

# Repairs buffer wires that cross the die, where a stage of sg13g2_buf_1 takes up to 0.9 ns. The resets' path
# through the synchronizers' test bypass crosses it twice, and such stages made it miss recovery in shift and
# capture.
lappend dont_use_cells sg13g2_buf_1

# Placement
set place_density 0.40
set port_buffer sg13g2_buf_4
set max_wire_length 600

# Scan: every flop but the TAP's, whose clock is tck, and chains that start in the partitions
set scan_clocks {clk reg_clk}
set scan_band_height 15.12
set scan_port_buffer sg13g2_buf_4
set sync_first_stages {*/stage1*}

# Scan enable and reset trees within the kit's fanout, leaves and inner buffers
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8}

# Reset chains from the rst_n port to its synchronizer and from there to the partitions: a repeater every step,
# the last one just north of the partition's pin
set reset_branch_buffer sg13g2_buf_8
set reset_branch_step 400.0
set reset_branch_reach 8.0
set max_fanout 8

# Read return multiplexers, where the eight banks' read data converges, placed with room beside each cell
set padded_units {u_xbar/g_channel*.u_return/*}
set padding_sites 4

# Clock trees: leaves within the kit's fanout of 8, and a buffer for each clock that the tree builder leaves
# unbuffered because it has this few sinks
set cts_cluster_size 8
set small_clock_sinks 10
set small_clock_buffer sg13g2_buf_4

# Timing repair at both corners: the SRAMs' data inputs need about 0.1 ns more hold than the flow shows
set repair_corners {slow fast}
set setup_margin 0.1
set hold_margin 0.1
set shift_hold_margin 0.05

# Repair margins on the routed database, where estimates no longer add their own. Sign-off read the long
# register bus paths to the far partition 0.09 ns slower than the flow's extraction.
set eco_setup_margin 0.15
set eco_hold_margin 0.03

# Slew limits keep a fifth in hand on the routed database, because sign-off's extraction read two SRAM data
# inputs 8% slower than the flow's and over the macro's limit
set eco_slew_margin 20
set slew_buffer sg13g2_buf_4

# Antenna diodes and fill
set antenna_margin 10

# Names of the bands, kept in the database by the floorplan stage
set band_names {corridor partitions crossbar_strip row_a bank_strip row_b north_margin}

# Run a hook of the place-and-route tool, if it has one for this point
proc run_hook {name} {
  set path $::env(PNR_HOOKS)/$name.tcl
  if {[file exists $path]} {
    puts "stage: hook $name"
    uplevel #0 [list source $path]
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc band {name} {
  set block [ord::get_db_block]
  set low [[odb::dbDoubleProperty_find $block band.$name.low] getValue]
  set high [[odb::dbDoubleProperty_find $block band.$name.high] getValue]
  return [list $low $high]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Find the macro that a row entry names: bankN, link or descriptors
proc row_macro {entry} {
  if {$entry eq "link"} {
    set found [instances_of $::link_master]
  } elseif {$entry eq "descriptors"} {
    set found [instances_of $::desc_master]
  } elseif {[regexp {^bank([0-9]+)$} $entry - index]} {
    set found {}
    foreach inst [instances_of $::bank_master] {
      if {[regexp "bank\[^0-9/\]*${index}(\[^0-9\]|$)" [$inst getName]]} {
        lappend found $inst
      }
    }
  } else {
    error "unknown row entry $entry"
  }
  if {[llength $found] != 1} {
    error "row entry $entry matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# Name the hierarchy that holds a bank's own logic, from its macro's path
proc bank_unit {inst} {
  if {![regexp {^(.*?bank[^/]*)/} [$inst getName] - unit]} {
    error "no bank level in [$inst getName]"
  }
  return $unit
}

# List the units whose logic belongs in the bank strip
proc bank_strip_prefixes {} {
  set prefixes {}
  foreach entry $::row_b_macros {
    if {[string match bank* $entry]} {
      foreach unit $::bank_side_units {
        lappend prefixes "[bank_unit [row_macro $entry]]/$unit/"
      }
    }
  }
  foreach unit $::bank_strip_units {
    lappend prefixes "$unit/"
  }
  return $prefixes
}

# Find the gates at a row B bank's own level that only its BIST engine, its wrapper or constants feed
proc bank_bist_gates {} {
  set block [ord::get_db_block]
  set side [bank_strip_prefixes]
  set gates [dict create]
  foreach entry $::row_b_macros {
    if {![string match bank* $entry]} {
      continue
    }
    set unit "[bank_unit [row_macro $entry]]/"
    set own {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string first $unit $name] == 0 && [string first / [string range $name [string length $unit] end]] < 0
          && [string match CORE* [[$inst getMaster] getType]]} {
        lappend own $inst
      }
    }
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst $own {
        if {[dict exists $gates [$inst getName]] || ![bist_fed $inst $side $gates]} {
          continue
        }
        dict set gates [$inst getName] 1
        set changed 1
      }
    }
  }
  return $gates
}

proc bist_fed {inst side gates} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr inputs
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set name [$driver getName]
    if {!([in_units $name $side] || [dict exists $gates $name] || [string match *tie* [[$driver getMaster] getName]])} {
      return 0
    }
  }
  return [expr {$inputs > 0}]
}

proc in_units {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Add the cells that the flow put in, which join no group, to the strip region they stand in. A cell outside
# every region, as repair leaves some in the channels or the macro rows, is moved to the middle of the placed pins
# that its nets reach through other such cells, and joins the region nearest there. Left out, such a cell went to
# the rows above the row A macros, and its net crossed the row twice. A chain of repeaters in a channel follows
# its two ends instead of drifting along its own middle.
proc join_strip_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![loose_cell $inst]} {
      continue
    }
    lassign [cell_middle $inst] x y
    set group [region_at $boxes $x $y]
    if {$group eq ""} {
      lassign [anchor_middle $inst] x y
      set group [region_at $boxes $x $y]
      if {$group eq ""} {
        set group [nearest_region $boxes $x $y]
      }
      set box [$inst getBBox]
      $inst setLocation [expr {int($x - [$box dx] / 2)}] [expr {int($y - [$box dy] / 2)}]
      incr moved
    }
    $group addInst $inst
    incr joined
  }
  puts "Strip regions: $joined added cells joined, $moved of them moved to their pins"
}

proc loose_cell {inst} {
  return [expr {[$inst getGroup] eq "NULL" && [string match CORE* [[$inst getMaster] getType]] && ![$inst isFixed]}]
}

proc cell_middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the middle of the pins of grouped cells, macros and ports that a cell's nets reach through loose cells
proc anchor_middle {inst} {
  set xs {}
  set ys {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue] && [dict size $seen] < 64} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {[dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        if {[loose_cell $next]} {
          lappend queue $next
        } else {
          set box [$other getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $xs]} {
    return [cell_middle $inst]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc region_at {boxes x y} {
  foreach region $boxes {
    lassign $region x1 y1 x2 y2 group
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $group
    }
  }
  return ""
}

proc nearest_region {boxes x y} {
  set nearest ""
  set best -1
  foreach region $boxes {
    lassign $region x1 y1 x2 y2 group
    set distance [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $group
    }
  }
  return $nearest
}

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
