# swp_top global route checks: overflow over row A and at the corridor's centre, nets across them, and the
# TopMetal1 tracks that the straps leave over row A

proc over_row_a {x1 x2} {
  foreach span $::row_a_spans {
    if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc report_congestion {congestion_file summary} {
  global row_a_spans report_limit top_metal1_offset top_metal1_pitch row_a_macros
  set block [ord::get_db_block]

  # Mark row A's macros and the corridor's centre crossing
  lassign [band row_a] row_a_low row_a_high
  set row_a_spans {}
  foreach entry $row_a_macros {
    set box [[row_macro $entry] getBBox]
    lappend row_a_spans [list [um [$box xMin]] [um [$box xMax]]]
  }
  lassign [band corridor] corridor_low corridor_high
  set west [um [[[$block findBTerm {rx_tdata[63]}] getBBox] xMin]]
  set east [um [[[$block findBTerm {tx_tready[8]}] getBBox] xMax]]

  # Sum the router's overflow in them
  set figures [dict create row_a_edges 0 row_a_overflow 0 crossing_edges 0 crossing_overflow 0 all_edges 0 all_overflow 0]
  set report [open $congestion_file]
  while {[gets $report line] >= 0} {
    if {[regexp {violation type: (\S+) congestion} $line - direction]} {
      continue
    }
    if {[regexp {congestion:([0-9]+)} $line - overflow]} {
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x1 y1 x2 y2]} {
      continue
    }
    dict incr figures all_edges
    dict incr figures all_overflow $overflow
    if {$direction eq "Vertical" && $y1 >= $row_a_low && $y2 <= $row_a_high && [over_row_a $x1 $x2]} {
      dict incr figures row_a_edges
      dict incr figures row_a_overflow $overflow
    }
    if {$direction eq "Horizontal" && $y2 <= $corridor_high && $x1 < $east && $x2 > $west} {
      dict incr figures crossing_edges
      dict incr figures crossing_overflow $overflow
    }
  }
  close $report

  # Count the nets that cross row A's middle and the corridor's centre line, by layer
  set row_a_line [dbu [expr {($row_a_low + $row_a_high) / 2}]]
  set centre_line [dbu [expr {($west + $east) / 2}]]
  set across_row_a [dict create]
  set across_centre [dict create]
  foreach net [$block getNets] {
    set seen [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {[$box yMin] < $row_a_line && [$box yMax] > $row_a_line} {
        set where [expr {[over_row_a [um [$box xMin]] [um [$box xMax]]] ? "over macros" : "in gaps"}]
        dict set seen row_a "$layer $where" 1
      }
      if {[$box xMin] < $centre_line && [$box xMax] > $centre_line && [um [$box yMax]] <= $corridor_high} {
        dict set seen centre $layer 1
      }
    }
    if {[dict exists $seen row_a]} {
      foreach key [dict keys [dict get $seen row_a]] {
        dict incr across_row_a $key
      }
    }
    if {[dict exists $seen centre]} {
      foreach key [dict keys [dict get $seen centre]] {
        dict incr across_centre $key
      }
    }
  }

  # Count the TopMetal1 tracks over row A's macros that the straps leave free
  set blocked 0.0
  set straps 0.0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        if {[$sbox yMin] < $row_a_line && [$sbox yMax] > $row_a_line
            && [over_row_a [um [$sbox xMin]] [um [$sbox xMax]]]} {
          set straps [expr {$straps + [um [$sbox xMax]] - [um [$sbox xMin]]}]
          set blocked [expr {$blocked + [um [$sbox xMax]] - [um [$sbox xMin]] + $top_metal1_offset}]
        }
      }
    }
  }
  set macro_width 0.0
  foreach span $row_a_spans {
    set macro_width [expr {$macro_width + [lindex $span 1] - [lindex $span 0]}]
  }
  set tracks [expr {int(($macro_width - $blocked) / $top_metal1_pitch)}]

  # Write the summary
  puts $summary "Global route congestion"
  puts $summary [format "  whole die: %d gcell edges over capacity, %d tracks short" \
    [dict get $figures all_edges] [dict get $figures all_overflow]]
  if {[dict get $figures all_edges] >= $report_limit} {
    puts $summary "  (the router lists only the $report_limit worst edges, so these counts are lower bounds)"
  }
  puts $summary [format "  row A, vertical edges over the macros (TopMetal1): %d over capacity, %d tracks short" \
    [dict get $figures row_a_edges] [dict get $figures row_a_overflow]]
  puts $summary [format "  corridor centre crossing %.1f to %.1f um, horizontal edges: %d over capacity, %d tracks short" \
    $west $east [dict get $figures crossing_edges] [dict get $figures crossing_overflow]]
  puts $summary [format "  TopMetal1 over row A: %.0f um of macros, %.0f um under straps, %d tracks at %.2f um" \
    $macro_width $blocked $tracks $top_metal1_pitch]
  puts $summary [format "  TopMetal1 over row A's macros %.1f%% free of straps, at least 80%% wanted" \
    [expr {100.0 * (1.0 - $straps / $macro_width)}]]
  puts $summary "Nets across row A's middle"
  foreach key [lsort [dict keys $across_row_a]] {
    puts $summary [format "  %-26s %5d" $key [dict get $across_row_a $key]]
  }
  puts $summary "Nets across the corridor's centre line"
  foreach key [lsort [dict keys $across_centre]] {
    puts $summary [format "  %-26s %5d" $key [dict get $across_centre $key]]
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
