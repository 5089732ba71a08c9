# swp_top strip regions for cells that the flow adds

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
