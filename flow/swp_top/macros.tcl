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

# Find the macros by master and index
set quads [by_index [instances_of $quad_master] {([0-9]+)$} 4 partition]
set banks [by_index [instances_of $bank_master] {bank[^0-9]*([0-9]+)} 8 bank]
set links [instances_of $link_master]
set descs [instances_of $desc_master]
if {[llength $links] != 1 || [llength $descs] != 1} {
  error "expected one cell-link and one descriptor macro, found [llength $links] and [llength $descs]"
}
set link [lindex $links 0]
set desc [lindex $descs 0]
set quad_width [um [[[lindex $quads 0] getMaster] getWidth]]
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set link_width [um [[$link getMaster] getWidth]]
set desc_height [um [[$desc getMaster] getHeight]]

# Put the partitions abreast, west to east
lassign [band partitions] quad_y
set index 0
foreach quad $quads {
  place $quad [on_tracks $quad [expr {$edge_margin + $index * ($quad_width + $channel_width)}]] $quad_y R0
  incr index
}
set row_west [um [[[lindex $quads 0] getBBox] xMin]]
set row_east [um [[[lindex $quads 3] getBBox] xMax]]

# Spread row A over the partition row, so that its routing gaps are as wide as the row allows
lassign [band row_a] row_a_y
set row_a [concat [lrange $banks 0 3] [list $link]]
set row_a_macros [expr {4 * $bank_width + $link_width}]
set gap [expr {max($macro_gap, floor(($row_east - $row_west - $row_a_macros - 5 * $track_pitch_x) / 4))}]
set x $row_west
foreach inst $row_a {
  set x [on_tracks $inst $x]
  place $inst $x $row_a_y R0
  set x [expr {$x + [um [[$inst getMaster] getWidth]] + $gap}]
}

# Pack row B against the east end, over the cell-link macro, leaving logic room in the west
lassign [band row_b] row_b_y
set x [expr {$row_east - 4 * $bank_width - 3 * $macro_gap - 4 * $track_pitch_x}]
foreach inst [lrange $banks 4 7] {
  set x [on_tracks $inst $x]
  place $inst $x $row_b_y R0
  set x [expr {$x + $bank_width + $macro_gap}]
}

# Mirror the descriptor macro under bank 7, its pins facing the bank's across the interface gap
set bank7 [lindex $banks 7]
set desc_y [expr {$row_b_y - $interface_gap - $desc_height}]
place $desc [um [[$bank7 getBBox] xMin]] $desc_y MX

# Report the placement
foreach inst [concat $quads $row_a [lrange $banks 4 7] [list $desc]] {
  set box [$inst getBBox]
  puts [format "  %-32s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts [format "Row A routing gaps %.2f um" $gap]

# Cut the rows under the macros
cut_rows -halo_width_x 2 -halo_width_y 2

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
for {set i 0} {$i < 4} {incr i} {
  set west [um [[[lindex $row_a $i] getBBox] xMax]]
  set east [um [[[lindex $row_a [expr {$i + 1}]] getBBox] xMin]]
  keep_out $west $low $east $high
}

# Leave the corridor to the stream repeaters, which repair puts there after global placement
lassign [band corridor] low high
create_blockage -region [list 0 $low [um [[$block getDieArea] xMax]] $high] -soft

write_db $results/3_macros.odb
