# swp_top fences from the outline's table

# Name the fence whose patterns first match a cell. Brackets in a pattern stand for themselves, as in the
# names of generate blocks.
proc fence_of {name} {
  set name [string map {\\ {}} $name]
  foreach {fence place patterns} $::fences {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        return $fence
      }
    }
  }
  return ""
}

# Sum the cells' area, with flops at their scan twins' size
proc scan_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[dict exists $::scan_twins [$master getName]]} {
      set master [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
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
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $west && $x < $east} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -real -unique $edges]
  set boxes {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set x1 [lindex $edges $i]
    set x2 [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach hole $holes {
      lassign $hole h1 l1 h2 l2
      if {$h1 <= $x1 && $h2 >= $x2 && $l2 > $south && $l1 < $north} {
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

# Measure the rows inside boxes given in um
proc row_area {boxes} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    foreach fence_box $boxes {
      lassign $fence_box x1 y1 x2 y2
      set dx [expr {min([um [$box xMax]], $x2) - max([um [$box xMin]], $x1)}]
      set dy [expr {min([um [$box yMax]], $y2) - max([um [$box yMin]], $y1)}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area + $dx * $dy}]
      }
    }
  }
  return $area
}

# Sort the cells into the fences
set members [dict create]
foreach {name place patterns} $fences {
  dict set members $name {}
}
set strip_cells {}
set fence_by_cell [dict create]
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set name [fence_of [$inst getName]]
  if {$name eq ""} {
    lappend strip_cells $inst
  } else {
    dict lappend members $name $inst
    dict set fence_by_cell $inst $name
  }
}

# Let each follower join the fence of all its fenced loads, or else of most of its fenced drivers, a pass at a
# time, so that logic that synthesis drew out of the fenced units goes with them
proc neighbour_fences {inst fence_by_cell} {
  set loads {}
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $fence_by_cell $cell]} {
        continue
      }
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend loads [dict get $fence_by_cell $cell]
      } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
        lappend drivers [dict get $fence_by_cell $cell]
      }
    }
  }
  if {[llength $loads] && [llength [lsort -unique $loads]] == 1} {
    return [lindex $loads 0]
  }
  set best ""
  set most 0
  foreach name [lsort -unique $drivers] {
    set count [llength [lsearch -all -exact $drivers $name]]
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return $best
}

if {[info exists fence_followers]} {
  set followers {}
  foreach inst $strip_cells {
    foreach pattern $fence_followers {
      if {[string match [string map {[ \\[ ] \\]} $pattern] [string map {\\ {}} [$inst getName]]]} {
        lappend followers $inst
        break
      }
    }
  }
  for {set pass 1} {$pass <= 8 && [llength $followers]} {incr pass} {
    set left {}
    set joined [dict create]
    foreach inst $followers {
      set name [neighbour_fences $inst $fence_by_cell]
      if {$name eq ""} {
        lappend left $inst
      } else {
        dict set joined $inst $name
      }
    }
    if {![dict size $joined]} {
      break
    }
    dict for {inst name} $joined {
      dict set fence_by_cell $inst $name
      dict lappend members $name $inst
    }
    puts [format "  followers, pass %d: %d joined fences, %d left" $pass [dict size $joined] [llength $left]]
    set followers $left
  }
  set strip_cells [lmap inst $strip_cells {expr {[dict exists $fence_by_cell $inst] ? [continue] : $inst}}]
}

lassign [band crossbar_strip] strip_low strip_high
lassign [band bank_strip] bank_low bank_high
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
set centre [expr {[um [[$block getDieArea] xMax]] / 2}]
set boxes [dict create]

# Fence logic along a macro's pin edge and across its width, in the strip below it. A second fence along the
# same macro stands below the first.
set edges [dict create]
foreach {name place patterns} $fences {
  lassign $place kind target
  if {$kind ne "macro"} {
    continue
  }
  set box [[row_macro $target] getBBox]
  set west [snap [um [$box xMin]] $site_width]
  set east [expr {floor([um [$box xMax]] / $site_width) * $site_width}]
  set floor [expr {[um [$box yMin]] < $bank_low ? $strip_low : $bank_low}]
  set area [scan_area [dict get $members $name]]
  set depth [expr {$area / $fence_utilization / ($east - $west)}]
  if {[dict exists $edges $target]} {
    set edge [dict get $edges $target]
  } else {
    set edge [um [$box yMin]]
    set depth [expr {$depth + $macro_halo}]
  }
  set low [expr {max($floor, $edge - [snap $depth $row_height])}]
  dict set boxes $name [list [list $west $low $east $edge]]
  dict set edges $target $low
}

# Fence a channel's logic along its partition's north edge and across its width
foreach {name place patterns} $fences {
  lassign $place kind target
  if {$kind ne "partition"} {
    continue
  }
  set box [[lindex $quads $target] getBBox]
  set west [snap [um [$box xMin]] $site_width]
  set east [expr {floor([um [$box xMax]] / $site_width) * $site_width}]
  set area [scan_area [dict get $members $name]]
  set depth [snap [expr {$area / $fence_utilization / ($east - $west) + $macro_halo}] $row_height]
  dict set boxes $name [list [list $west $strip_low $east [expr {$strip_low + $depth}]]]
}

# Fence a unit across the centre line, from it west or east, or from the west or east end of the strip, a
# column of sites at a time, until the strip's rows around the fences made before it hold its logic
set column [expr {50 * $site_width}]
foreach {name place patterns} $fences {
  if {$place ni {centre west east west_end east_end}} {
    continue
  }
  set holes [concat {*}[dict values $boxes]]
  set needed [expr {[scan_area [dict get $members $name]] / $fence_utilization}]
  set reach 0.0
  set free 0.0
  while {$free < $needed} {
    set reach [expr {$reach + $column}]
    if {$place eq "centre"} {
      set outer [list [expr {$centre - $reach / 2}] $strip_low [expr {$centre + $reach / 2}] $strip_high]
    } elseif {$place eq "west"} {
      set outer [list [expr {$centre - $reach}] $strip_low $centre $strip_high]
    } elseif {$place eq "west_end"} {
      set outer [list $core_west $strip_low [expr {$core_west + $reach}] $strip_high]
    } elseif {$place eq "east_end"} {
      set outer [list [expr {$core_east - $reach}] $strip_low $core_east $strip_high]
    } else {
      set outer [list $centre $strip_low [expr {$centre + $reach}] $strip_high]
    }
    if {[lindex $outer 0] < $core_west || [lindex $outer 2] > $core_east} {
      error "fence $name finds only [format %.0f $free] of [format %.0f $needed] um2 of rows $place of the centre line"
    }
    set free [row_area [cut_out $outer $holes]]
  }
  dict set boxes $name [cut_out $outer $holes]
}

# Make the fences and the rest of each strip around them, and the corridor for the stream repeaters
set groups {}
dict for {name fence_boxes} $boxes {
  set group [fence $name $fence_boxes]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  lappend groups $group
}
set strip_holes {}
set bank_holes {}
foreach fence_box [concat {*}[dict values $boxes]] {
  if {[lindex $fence_box 1] >= $bank_low} {
    lappend bank_holes $fence_box
  } else {
    lappend strip_holes $fence_box
  }
}
set crossbar_group [fence crossbar_strip [cut_out [list $core_west $strip_low $core_east $strip_high] $strip_holes]]
foreach inst $strip_cells {
  $crossbar_group addInst $inst
}
lappend groups $crossbar_group
lappend groups [fence bank_strip [cut_out [list $core_west $bank_low $core_east $bank_high] $bank_holes]]
lassign [band corridor] low high
fence corridor [list [list $core_west $low $core_east $high]]

# Report each fence's logic against its rows
foreach group $groups {
  set fence_boxes {}
  foreach box [[$group getRegion] getBoundaries] {
    lappend fence_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set area [scan_area [$group getInsts]]
  set rows [row_area $fence_boxes]
  set x1 [tcl::mathfunc::min {*}[lmap box $fence_boxes {lindex $box 0}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $fence_boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $fence_boxes {lindex $box 1}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $fence_boxes {lindex $box 3}]]
  puts [format "  fence %-16s %6d cells, %7.0f um2 in %7.0f um2 of rows, %5.1f%%, x %7.1f to %7.1f, y %7.1f to %7.1f" \
    [$group getName] [llength [$group getInsts]] $area $rows [expr {$rows > 0 ? 100.0 * $area / $rows : 0.0}] \
    $x1 $x2 $y1 $y2]
}
