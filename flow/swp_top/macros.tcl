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

# Find the partitions and the macros
set quads [by_index [instances_of $quad_master] {([0-9]+)$} 4 partition]
by_index [instances_of $bank_master] {bank[^0-9]*([0-9]+)} 8 bank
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

# Stand a group's banks against the north margin from x eastwards: a pair facing across a bank column (R90 puts
# the pins east, R270 west), the channel column, then the second pair
lassign [band logic_band] band_low band_high
proc stand_group {entries x} {
  set columns [list 0 $::bank_column $::channel_column $::bank_column]
  foreach entry $entries orient {R90 R270 R90 R270} column $columns {
    set inst [row_macro $entry]
    set width [um [[$inst getMaster] getHeight]]
    set x [snap [expr {$x + $column}] $::site_width]
    place $inst $x [expr {$::band_high - [um [[$inst getMaster] getWidth]]}] $orient
    set x [expr {$x + $width}]
  }
  return $x
}
set west_end [stand_group $west_banks $row_west]
set group_width [expr {$west_end - $row_west}]
stand_group $east_banks [expr {floor(($row_east - $group_width) / $site_width) * $site_width}]

# Lay the link and descriptor memories against the north margin in the middle, pins south, with even gaps
set middle [lmap entry $middle_macros {row_macro $entry}]
set width 0.0
foreach inst $middle {
  set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
}
set east_start [um [[[row_macro [lindex $east_banks 0]] getBBox] xMin]]
set gap [expr {($east_start - $west_end - $width) / ([llength $middle] + 1)}]
set x $west_end
foreach inst $middle {
  set x [on_tracks $inst [expr {$x + $gap}]]
  place $inst $x [expr {$band_high - [um [[$inst getMaster] getHeight]]}] R0
  set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
}

# Report the placement
foreach inst [concat $quads [lmap entry [concat $west_banks $middle_macros $east_banks] {row_macro $entry}]] {
  set box [$inst getBBox]
  puts [format "  %-36s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Cut the rows under the macros, leaving room along their edges for the pins' wires
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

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

# Fence each facing pair's wrappers, input registers and BIST engines into the column between them, so that the
# placer does not draw them to the middle. The rest of the logic band holds the channels' ports and the banks'
# arbiters, whose grants return to every channel in the same cycle and so stay together, the buffer manager,
# the read returns and the control logic.
proc fence {name west east} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [band logic_band] low high
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $west] [dbu $low] [dbu $east] [dbu $high]
  return [odb::dbGroup_create $region $name]
}
proc edge {entry side} {
  return [um [[[row_macro $entry] getBBox] $side]]
}
set units [dict create]
foreach group [list $west_banks $east_banks] {
  lassign $group first second third fourth
  foreach {west east} [list $first $second $third $fourth] {
    set name "banks_[string range $west 4 end]_[string range $east 4 end]"
    set fenced [fence $name [edge $west xMax] [edge $east xMin]]
    foreach entry [list $west $east] {
      foreach unit $bank_column_units {
        dict set units "[bank_unit [row_macro $entry]]/$unit/" $fenced
      }
    }
  }
}

# Fence the rest into the logic band between the columns, and only the stream repeaters into the corridor
proc band_fence {name {columns {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [band $name] low high
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set west [$core xMin]
  foreach column [lsort -integer -index 0 $columns] {
    odb::dbBox_create $region $west [dbu $low] [lindex $column 0] [dbu $high]
    set west [lindex $column 1]
  }
  odb::dbBox_create $region $west [dbu $low] [$core xMax] [dbu $high]
  return [odb::dbGroup_create $region $name]
}
set columns {}
foreach group [$block getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set logic_group [band_fence logic_band $columns]
band_fence corridor
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set group $logic_group
  dict for {prefix fenced} $units {
    if {[string first $prefix [$inst getName]] == 0} {
      set group $fenced
      break
    }
  }
  $group addInst $inst
}
foreach group [$block getGroups] {
  puts [format "  fence %-16s %6d cells" [$group getName] [llength [$group getInsts]]]
}

write_db $results/3_macros.odb
