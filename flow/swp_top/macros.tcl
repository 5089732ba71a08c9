# swp_top partition and macro placement
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/strips.tcl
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

# Spread a row over the partition row, pins south, so that its gaps are as wide as the row allows
proc spread {row y} {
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
  foreach inst $row {
    set x [on_tracks $inst $x]
    place $inst $x $y R0
    set x [expr {$x + [um [[$inst getMaster] getWidth]] + $gap}]
  }
  return $gap
}

# Pack macros west to east from x, on the tracks, macro_gap apart
proc pack {row x y} {
  foreach inst $row {
    set x [on_tracks $inst $x]
    place $inst $x $y R0
    set x [expr {$x + [um [[$inst getMaster] getWidth]] + $::macro_gap}]
  }
}

proc row_width {row} {
  set width 0.0
  foreach inst $row {
    set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
  }
  return $width
}

# Spread macros evenly between x1 and x2 beside a macro already placed, with a gap after each, or before each
# where the placed macro stands west of them
proc spread_between {row x1 x2 y gap_before} {
  set count [llength $row]
  set gap [expr {floor(($x2 - $x1 - [row_width $row] - $count * $::track_pitch_x) / $count)}]
  if {$gap < $::macro_gap} {
    error "gaps of $gap um between $x1 and $x2 um are below $::macro_gap um"
  }
  set x [expr {$gap_before ? $x1 + $gap : $x1}]
  foreach inst $row {
    set x [on_tracks $inst $x]
    place $inst $x $y R0
    set x [expr {$x + [um [[$inst getMaster] getWidth]] + $gap}]
  }
}

# Put a row about the die's centre line: either both ends packed with the named macro's east gap over the line,
# or the named macro across the line with its centre_pin pins just east of it and the others spread on each side
proc place_about_centre {row entries centre_entry y} {
  lassign $centre_entry kind name
  set split [lsearch -exact $entries $name]
  if {$split < 0} {
    error "centre entry $name is not in its row"
  }
  set centre [expr {[um [[[ord::get_db_block] getDieArea] xMax]] / 2}]
  set west [lrange $row 0 [expr {$split - 1}]]
  set middle [lindex $row $split]
  set east [lrange $row [expr {$split + 1}] end]
  if {$kind eq "gap"} {
    pack [concat $west [list $middle]] $::row_west $y
    set east_width [expr {[row_width $east] + ([llength $east] - 1) * $::macro_gap + [llength $east] * $::track_pitch_x}]
    pack $east [expr {$::row_east - $east_width}] $y
    set west_end [um [[$middle getBBox] xMax]]
    set east_start [um [[[lindex $east 0] getBBox] xMin]]
    if {$west_end >= $centre || $east_start <= $centre} {
      error "the centre gap $west_end to $east_start um misses the centre line at $centre um"
    }
    return
  }
  set pin_x ""
  foreach mterm [[$middle getMaster] getMTerms] {
    if {[string match "$::centre_pin*" [$mterm getName]]} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set x [um [$box xMin]]
          if {$pin_x eq "" || $x < $pin_x} {
            set pin_x $x
          }
        }
      }
    }
  }
  if {$pin_x eq ""} {
    error "[[$middle getMaster] getName] has no pin $::centre_pin"
  }
  set x [on_tracks $middle [expr {$centre + $::centre_pin_offset - $pin_x}]]
  place $middle $x $y R0
  spread_between $west $::row_west [um [[$middle getBBox] xMin]] $y 0
  spread_between $east [um [[$middle getBBox] xMax]] $::row_east $y 1
}

lassign [band row_a] row_a_y
lassign [band row_b] row_b_y
if {[info exists row_centres]} {
  place_about_centre $row_a $row_a_macros [dict get $row_centres row_a] $row_a_y
  place_about_centre $row_b $row_b_macros [dict get $row_centres row_b] $row_b_y
} else {
  set row_a_gap [spread $row_a $row_a_y]
  set row_b_gap [spread $row_b $row_b_y]
}

# Report the placement
foreach inst [concat $quads $row_a $row_b] {
  set box [$inst getBBox]
  puts [format "  %-36s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[info exists row_centres]} {
  foreach name {A B} row [list $row_a $row_b] {
    set gaps {}
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
      lappend gaps [format %.2f [expr {[um [[[lindex $row [expr {$i + 1}]] getBBox] xMin]] - [um [[[lindex $row $i] getBBox] xMax]]}]]
    }
    puts "Routing gaps in row $name: [join $gaps {, }] um"
  }
} else {
  puts [format "Routing gaps %.2f um in row A, %.2f um in row B" $row_a_gap $row_b_gap]
}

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

# Keep the routing gaps of both rows free of cells. Row B's gaps hold no logic either, and rails there drew via
# stacks to the TopMetal1 straps that clashed with the SRAM straps' vias beside them. The rows' ends at the die's
# edges go too, since a strap crosses such a short end only by chance and its rails would be cut off.
foreach name {row_a row_b} row [list $row_a $row_b] {
  lassign [band $name] low high
  set sides [list 0]
  foreach macro $row {
    lappend sides [um [[$macro getBBox] xMin]] [um [[$macro getBBox] xMax]]
  }
  lappend sides [um [[$block getDieArea] xMax]]
  foreach {west east} $sides {
    keep_out $west $low $east $high
  }
}

# Fence the units of the fence table where it says, or else all logic into its strip
if {[info exists fences]} {
  source [file dirname [info script]]/fences.tcl
} else {
  # Fence the logic into its strip: row B's banks and the listed units north of row A, the rest south of it,
  # and only the stream repeaters in the corridor
  proc strip_fence {name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [band $name] low high
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$core xMin] [dbu $low] [$core xMax] [dbu $high]
    return [odb::dbGroup_create $region $name]
  }
  set crossbar_group [strip_fence crossbar_strip]
  set bank_group [strip_fence bank_strip]
  strip_fence corridor

  # Put each cell into its fence
  set bank_prefixes [bank_strip_prefixes]
  set bist_gates [bank_bist_gates]
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set name [$inst getName]
    set group $crossbar_group
    if {[in_units $name $bank_prefixes] || [dict exists $bist_gates $name]} {
      set group $bank_group
    }
    $group addInst $inst
  }
  foreach group [list $crossbar_group $bank_group] {
    puts [format "  fence %-20s %6d cells" [$group getName] [llength [$group getInsts]]]
  }
}

write_db $results/3_macros.odb
