# swp_top partition and macro placement
source [file dirname [info script]]/settings.tcl
read_db $results/2_pins.odb
set block [ord::get_db_block]

# Number instances by the index in their names
proc by_index {insts pattern count what} {
  set indexed {}
  foreach inst $insts {
    set name [$inst getName]
    if {![regexp $pattern $name - index]} {
      error "no $what index in $name"
    }
    lappend indexed [list $index $inst]
  }
  set indexed [lsort -integer -index 0 $indexed]
  set expected {}
  for {set i 0} {$i < $count} {incr i} {
    lappend expected $i
  }
  if {[lmap pair $indexed {lindex $pair 0}] ne $expected} {
    error "expected $what 0 to [expr {$count - 1}], found [lmap pair $indexed {lindex $pair 0}]"
  }
  return [lmap pair $indexed {lindex $pair 1}]
}

# Shift a macro so that its pins on vertical layers fall on the tracks
proc on_tracks {inst x} {
  set pitch $::track_pitch_x
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
          set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
          set shift [expr {$pitch - fmod($centre, $pitch)}]
          return [expr {ceil(($x - $shift) / $pitch - 1e-9) * $pitch + $shift}]
        }
      }
    }
  }
  return [snap $x $pitch]
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Find the partitions and the macros of each row
set quads [by_index [instances_of $quad_master] {([0-9]+)$} 4 partition]
by_index [instances_of $bank_master] {bank[^0-9]*([0-9]+)} 8 bank
set row_a [lmap entry $row_a_macros {row_macro $entry}]
set row_b [lmap entry $row_b_macros {row_macro $entry}]
set quad_width [um [[[lindex $quads 0] getMaster] getWidth]]

# Put the partitions abreast, west to east, at one pitch on the tracks, so that the top's supply straps can
# continue every copy's stripes
lassign [band partitions] quad_y
set quad_pitch [snap [expr {$quad_width + $channel_width}] $track_pitch_x]
set quad_x [on_tracks [lindex $quads 0] $edge_margin]
set index 0
foreach quad $quads {
  place $quad [expr {$quad_x + $index * $quad_pitch}] $quad_y R0
  incr index
}
puts [format "Partitions every %.2f um from %.2f um" $quad_pitch $quad_x]
set row_west [um [[[lindex $quads 0] getBBox] xMin]]
set row_east [um [[[lindex $quads 3] getBBox] xMax]]

# Spread a row over the partition row, so that its gaps are as wide as the row allows. A macro with its pins
# north is mirrored and put against the row's north edge.
proc spread {row entries y height} {
  set width 0.0
  foreach inst $row {
    set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
  }
  set count [llength $row]
  set gap [expr {floor(($::row_east - $::row_west - $width - $count * $::track_pitch_x) / ($count - 1))}]
  if {$gap < $::macro_gap} {
    error "a row's gaps of $gap um are below $::macro_gap um"
  }
  set x $::row_west
  foreach inst $row entry $entries {
    set x [on_tracks $inst $x]
    if {$entry in $::pins_north} {
      place $inst $x [expr {$y + $height - [um [[$inst getMaster] getHeight]]}] MX
    } else {
      place $inst $x $y R0
    }
    set x [expr {$x + [um [[$inst getMaster] getWidth]] + $gap}]
  }
  return $gap
}
lassign [band row_a] row_a_y row_a_top
set row_a_gap [spread $row_a $row_a_macros $row_a_y [expr {floor(($row_a_top - $row_a_y) / $row_height) * $row_height}]]
lassign [band row_b] row_b_y row_b_top
set row_b_gap [spread $row_b $row_b_macros $row_b_y [expr {$row_b_top - $row_b_y}]]

# Report the placement
foreach inst [concat $quads $row_a $row_b] {
  set box [$inst getBBox]
  puts [format "  %-36s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts [format "Routing gaps %.2f um in row A, %.2f um in row B" $row_a_gap $row_b_gap]

# Cut the rows under the macros, leaving room along their pin edges for the pins' wires
cut_rows -halo_width_x 2 -halo_width_y $macro_halo

# Block a keep-out and remove the rows that lie across it
proc keep_out {west south east north} {
  create_blockage -region [list $west $south $east $north]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [dbu $west] && [$box xMax] <= [dbu $east]
        && [$box yMax] > [dbu $south] && [$box yMin] < [dbu $north]} {
      odb::dbRow_destroy $row
    }
  }
}

# Keep the channels and margins beside the partitions plain
lassign [band partitions] low high
set edges [list 0]
foreach quad $quads {
  lappend edges [um [[$quad getBBox] xMin]] [um [[$quad getBBox] xMax]]
}
lappend edges [um [[$block getDieArea] xMax]]
foreach {west east} $edges {
  keep_out $west [expr {$low - $row_height}] $east [expr {$high + $row_height}]
}

# Keep the routing gaps of row A free of cells
lassign [band row_a] low high
for {set i 0} {$i < [llength $row_a] - 1} {incr i} {
  set west [um [[[lindex $row_a $i] getBBox] xMax]]
  set east [um [[[lindex $row_a [expr {$i + 1}]] getBBox] xMin]]
  keep_out $west $low $east $high
}

# Measure a unit's logic, with the flops that scan will swap at their scan twins' size and the padding that
# placement gives the read return multiplexers
source [file dirname [info script]]/scan.tcl
proc logic_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[dict exists $::scan_twins [$master getName]] && [clock_port [$inst findITerm CLK]] in $::scan_clocks} {
      set master [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
    }
    set width [um [$master getWidth]]
    foreach pattern $::padded_units {
      if {[string match $pattern [$inst getName]]} {
        set width [expr {$width + 2 * $::padding_sites * $::site_width}]
        break
      }
    }
    set area [expr {$area + $width * [um [$master getHeight]]}]
  }
  return $area
}

# Make an exclusive fence of boxes given in um, and its group
proc fence {name boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  return [odb::dbGroup_create $region $name]
}

# Cut holes out of a box: slabs between the holes' x edges, each split around the holes that span it
proc cut_out {outer holes} {
  lassign $outer west south east north
  set edges [list $west $east]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -real -unique $edges]
  set boxes {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set x1 [lindex $edges $i]
    set x2 [lindex $edges [expr {$i + 1}]]
    if {$x2 <= $x1 || $x1 < $west || $x2 > $east} {
      continue
    }
    set spans {}
    foreach hole $holes {
      lassign $hole h1 l1 h2 l2
      if {$h1 <= $x1 && $h2 >= $x2} {
        lappend spans [list $l1 $l2]
      }
    }
    set y $south
    foreach span [lsort -real -index 0 $spans] {
      lassign $span l1 l2
      if {$l1 > $y} {
        lappend boxes [list $x1 $y $x2 $l1]
      }
      set y [expr {max($y, $l2)}]
    }
    if {$y < $north} {
      lappend boxes [list $x1 $y $x2 $north]
    }
  }
  return $boxes
}

# Sort the logic into units: each bank, the rest of the bank strip, each channel's ports, the rest
set channel_cells [dict create]
set bank_cells [dict create]
set bank_strip_cells {}
set crossbar_cells {}
set bank_units [dict create]
foreach entry [concat $row_a_macros $row_b_macros] {
  if {[string match bank* $entry]} {
    dict set bank_units "[bank_unit [row_macro $entry]]/" [row_macro $entry]
  }
}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set name [$inst getName]
  set bank ""
  dict for {prefix macro} $bank_units {
    if {[string first $prefix $name] == 0} {
      set bank $macro
    }
  }
  if {$bank ne ""} {
    dict lappend bank_cells $bank $inst
  } elseif {[in_bank_strip $name]} {
    lappend bank_strip_cells $inst
  } elseif {[regexp {^u_xbar/g_channel\[([0-9]+)\]\.} [string map {\\ {}} $name] - channel]} {
    dict lappend channel_cells $channel $inst
  } else {
    lappend crossbar_cells $inst
  }
}

# Fence each bank's logic along its macro's pin edge, across the macro's width, since its data pins span it
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
set bank_fences [dict create]
foreach entry [concat $row_a_macros $row_b_macros] {
  if {![string match bank* $entry]} {
    continue
  }
  set macro [row_macro $entry]
  set box [$macro getBBox]
  set west [um [$box xMin]]
  set east [um [$box xMax]]
  set area [logic_area [dict get $bank_cells $macro]]
  set depth [snap [expr {$area / $logic_utilization / ($east - $west) + $macro_halo}] $row_height]
  if {$entry in $pins_north} {
    set edge [um [$box yMax]]
    dict set bank_fences $macro [list $west $edge $east [expr {$edge + $depth}]]
  } else {
    set edge [um [$box yMin]]
    dict set bank_fences $macro [list $west [expr {$edge - $depth}] $east $edge]
  }
  puts [format "  bank %-6s %7.0f um2 of logic, fence %.2f um deep under its macro" $entry $area $depth]
}

# Fence each channel's ports over its partition's north pins, across the crossbar strip
lassign [band crossbar_strip] strip_low strip_high
set channel_height [expr {$strip_high - $strip_low - $macro_halo}]
set channel_fences [dict create]
foreach quad $quads {
  regexp {([0-9]+)$} [$quad getName] - channel
  set box [$quad getBBox]
  set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set area [logic_area [dict get $channel_cells $channel]]
  set width [snap [expr {$area / $logic_utilization / $channel_height}] $site_width]
  set west [snap [expr {$centre - $width / 2}] $site_width]
  dict set channel_fences $channel [list $west $strip_low [expr {$west + $width}] [expr {$strip_low + $channel_height}]]
  puts [format "  channel %d %7.0f um2 of logic, fence %.2f um wide" $channel $area $width]
}

# Make the fences: the units', then the rest of each strip around them, and the corridor for the stream repeaters
set groups {}
dict for {macro box} $bank_fences {
  set group [fence "bank_[regsub {.*bank[^0-9]*} [bank_unit $macro] {}]" [list $box]]
  foreach inst [dict get $bank_cells $macro] {
    $group addInst $inst
  }
  lappend groups $group
}
dict for {channel box} $channel_fences {
  set group [fence channel_$channel [list $box]]
  foreach inst [dict get $channel_cells $channel] {
    $group addInst $inst
  }
  lappend groups $group
}
set crossbar_group [fence crossbar_strip [cut_out [list $core_west $strip_low $core_east $strip_high] \
  [dict values $channel_fences]]]
foreach inst $crossbar_cells {
  $crossbar_group addInst $inst
}
lassign [band bank_strip] low high
set bank_group [fence bank_strip [cut_out [list $core_west $low $core_east $high] [dict values $bank_fences]]]
foreach inst $bank_strip_cells {
  $bank_group addInst $inst
}
lassign [band corridor] low high
fence corridor [list [list $core_west $low $core_east $high]]
foreach group [concat $groups [list $crossbar_group $bank_group]] {
  set boxes [[$group getRegion] getBoundaries]
  set rows 0.0
  foreach box $boxes {
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
  }
  puts [format "  fence %-16s %6d cells, %7.0f um2 of logic in %7.0f um2, %.1f%%" [$group getName] \
    [llength [$group getInsts]] [logic_area [$group getInsts]] $rows [expr {100.0 * [logic_area [$group getInsts]] / $rows}]]
}

write_db $results/3_macros.odb
