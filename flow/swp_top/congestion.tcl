# swp_top global route checks: overflow over the die and over the standing banks, and the wires across the die's
# centre line

proc over_macro {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box mx1 my1 mx2 my2
    if {$x1 >= $mx1 && $x2 <= $mx2 && $y1 >= $my1 && $y2 <= $my2} {
      return 1
    }
  }
  return 0
}

proc report_congestion {congestion_file summary} {
  set block [ord::get_db_block]

  # Mark the banks
  set banks {}
  foreach inst [instances_of $::bank_master] {
    set box [$inst getBBox]
    lappend banks [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  # Sum the router's overflow
  set figures [dict create bank_edges 0 bank_overflow 0 all_edges 0 all_overflow 0]
  set report [open $congestion_file]
  while {[gets $report line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line - overflow]} {
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x1 y1 x2 y2]} {
      continue
    }
    dict incr figures all_edges
    dict incr figures all_overflow $overflow
    if {[over_macro $banks $x1 $y1 $x2 $y2]} {
      dict incr figures bank_edges
      dict incr figures bank_overflow $overflow
    }
  }
  close $report

  # Count the nets whose routes cross the die's centre line in the logic band, by layer
  lassign [band logic_band] low high
  set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set across [dict create]
  foreach net [$block getNets] {
    set seen [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $centre && [$box xMax] > $centre && [$box yMin] >= [dbu $low] && [$box yMax] <= [dbu $high]} {
        dict set seen [[$guide getLayer] getName] 1
      }
    }
    foreach layer [dict keys $seen] {
      dict incr across $layer
    }
  }

  # Write the summary
  puts $summary "Global route congestion"
  puts $summary [format "  whole die: %d gcell edges over capacity, %d tracks short" \
    [dict get $figures all_edges] [dict get $figures all_overflow]]
  if {[dict get $figures all_edges] >= $::report_limit} {
    puts $summary "  (the router lists only the $::report_limit worst edges, so these counts are lower bounds)"
  }
  puts $summary [format "  over the banks: %d gcell edges over capacity, %d tracks short" \
    [dict get $figures bank_edges] [dict get $figures bank_overflow]]
  puts $summary "Nets across the die's centre line in the logic band, by layer"
  foreach layer [lsort [dict keys $across]] {
    puts $summary [format "  %-12s %5d" $layer [dict get $across $layer]]
  }
}

# Name the unit that a cell belongs to, for the count of wires across the die's centre line
proc bus_unit {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::quad_master} {
    set pin [[$iterm getMTerm] getName]
    regexp {^([a-z]+)_} $pin - pin
    return "partition $pin"
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern unit} {
    {^u_xbar/g_channel\[\d\]\.u_write/} "write port"
    {^u_xbar/g_channel\[\d\]\.u_read/} "read port"
    {^u_xbar/g_channel\[\d\]\.u_return/} "read return"
    {^u_xbar/u_bank\d/u_sram/} "bank wrapper"
    {^u_xbar/u_bank\d/u_mbist/} "bank BIST"
    {^u_xbar/u_bank\d/} "bank"
    {^u_xbar/} "crossbar"
    {^u_bm/u_refcount/} "reference counts"
    {^u_bm/} "buffer manager"
    {^u_regs/} "registers"
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return "other"
}

# Count the wires that cross the die's centre line north of the partitions, by the units at their ends. A wire
# is followed through the repeaters that repair put in, so that a buffered bus counts once.
proc report_centre_crossing {summary} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  lassign [band partitions] - partitions_top
  set south [dbu $partitions_top]
  set seen [dict create]
  set counts [dict create]
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $seen [$net getId]]} {
      continue
    }
    set queue [list $net]
    set pins {}
    while {[llength $queue]} {
      set next [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$next getId]]} {
        continue
      }
      dict set seen [$next getId] 1
      foreach iterm [$next getITerms] {
        set inst [$iterm getInst]
        if {[string first / [$inst getName]] < 0 && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            set net_beyond [$other getNet]
            if {$net_beyond ne "NULL" && [$net_beyond getSigType] ni {POWER GROUND}} {
              lappend queue $net_beyond
            }
          }
        } else {
          lappend pins $iterm
        }
      }
    }
    set west 0
    set east 0
    set from ""
    set to {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$y < $south && [[[$iterm getInst] getMaster] getName] ne $::quad_master} {
        continue
      }
      if {$x < $centre} {
        set west 1
      } else {
        set east 1
      }
      if {[$iterm isOutputSignal]} {
        set from [bus_unit $iterm]
      } else {
        lappend to [bus_unit $iterm]
      }
    }
    if {$west && $east} {
      dict incr counts "$from to [join [lsort -unique $to] {, }]"
      incr total
    }
  }
  puts $summary "Wires across the die's centre line north of the partitions, by the units at their ends"
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {$count >= 10} {
      puts $summary [format "  %5d  %s" $count $key]
    }
  }
  puts $summary [format "  %5d  in all" $total]
}
