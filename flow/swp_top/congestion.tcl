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

# Name a wire's bus: its net's name without the bit, else its register's or partition pin's, else its units
proc bus_name {net units} {
  set name [string map {\\ {}} [$net getName]]
  if {![regexp {(^|/)(_[0-9]+_|net[0-9]+|split[0-9]+|rebuffer[0-9]+|wire[0-9]+)$} $name]} {
    return [regsub {\[[0-9]+\]$} $name {}]
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::quad_master} {
      return [regsub {\[[0-9]+\]$} "[$inst getName]/[[$driver getMTerm] getName]" {}]
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*?)(\[[0-9]+\])?\$_DFF} $name - register]} {
      return $register
    }
  }
  return "($units)"
}

# Shorten a list of units by their indices
proc compact_units {units} {
  return [lsort -unique [lmap unit $units {regsub -all {\[[0-9]+\]|(u_bank|u_quad)[0-9]+} $unit {\1*}}]]
}

# Tell the cells that a wire runs through: buffers, inverters and delay cells at any level
proc repeater_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]
}

# Name a pin's unit: a partition's pin group, a top port, or the first two levels of the hierarchy
proc cut_unit {object} {
  if {[string match *BTerm* [$object getTypeName]]} {
    return "port [regsub {\[.*} [$object getName] {}]"
  }
  set inst [$object getInst]
  if {[[$inst getMaster] getName] eq $::quad_master} {
    set pin [[$object getMTerm] getName]
    regexp {^([a-z]+)_} $pin - pin
    return "[$inst getName] $pin"
  }
  set path [split [string map {\\ {}} [$inst getName]] /]
  if {[llength $path] == 1} {
    return top
  }
  return [join [lrange $path 0 [expr {min(1, [llength $path] - 2)}]] /]
}

proc scan_pin {object} {
  if {[string match *BTerm* [$object getTypeName]]} {
    return [regexp {^scan_(in|out)} [$object getName]]
  }
  set inst [$object getInst]
  set pin [[$object getMTerm] getName]
  if {[[$inst getMaster] getName] eq $::quad_master} {
    return [regexp {^scan_(in|out)} $pin]
  }
  return [expr {$pin eq "SCD" || [[$inst getMaster] getName] eq $::lockup_latch}]
}

proc object_xy {object} {
  if {[string match *BTerm* [$object getTypeName]]} {
    set box [$object getBBox]
  } else {
    lassign [$object getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the cuts of the crossing report: the channel west of the second partition, the die's centre line and the
# channel east of the third partition, each on the gcell edge nearest it
proc crossing_cuts {} {
  set block [ord::get_db_block]
  set grid_x [[$block getGCellGrid] getGridX]
  set quads [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of $::quad_master]]
  set die [$block getDieArea]
  set cuts [dict create]
  foreach name {west_channel centre east_channel} x [list \
      [expr {([[[lindex $quads 0] getBBox] xMax] + [[[lindex $quads 1] getBBox] xMin]) / 2}] \
      [expr {([$die xMin] + [$die xMax]) / 2}] \
      [expr {([[[lindex $quads 2] getBBox] xMax] + [[[lindex $quads 3] getBBox] xMin]) / 2}]] {
    set nearest [lindex $grid_x 0]
    foreach edge $grid_x {
      if {abs($edge - $x) < abs($nearest - $x)} {
        set nearest $edge
      }
    }
    dict set cuts $name $nearest
  }
  return $cuts
}

# Sum the router's usage and capacity of the horizontal layers by band in the gcell column east of an edge
proc cut_capacity {x} {
  global band_names
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_y [$grid getGridY]
  set column [lsearch -exact [$grid getGridX] $x]
  lassign [band partitions] - partitions_top
  set lowest [[[ord::get_db_tech] findLayer $::min_routing_layer] getRoutingLevel]
  set highest [[[ord::get_db_tech] findLayer $::max_routing_layer] getRoutingLevel]
  set sums [dict create]
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set y [um [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]]
    foreach name $band_names {
      lassign [band $name] low high
      if {$y < $partitions_top || $y < $low || $y >= $high} {
        continue
      }
      foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"
            || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
          continue
        }
        dict incr sums [list $name [$layer getName] usage] [expr {int([$grid getUsage $layer $column $j])}]
        dict incr sums [list $name [$layer getName] capacity] [expr {int([$grid getCapacity $layer $column $j])}]
      }
    }
  }
  set line {}
  foreach key [lsort [dict keys $sums]] {
    lassign $key name layer what
    if {$what eq "usage"} {
      lappend line "$name $layer [dict get $sums $key]/[dict get $sums [lreplace $key end end capacity]]"
    }
  }
  return $line
}

# Count the horizontal wire segments that cross the centre line and the channels west of the second partition and
# east of the third, north of the partitions, from the global route's guides. A wire is followed through
# repeaters, so that a buffered bus counts once, and sorted by kind: clock, scan enable tree, scan chain hop or scan
# port, other top port, detour of a wire whose pins all lie on one side, and signal between units by bus.
proc report_cut_crossing {summary table_path} {
  global band_names
  set block [ord::get_db_block]
  lassign [band partitions] - partitions_top
  lassign [band corridor] - corridor_top
  set north [dbu $partitions_top]
  set corridor [dbu $corridor_top]

  set cuts [crossing_cuts]

  # Find the clock nets, from the clocks' ports through repeaters and clock gates
  set clock_nets [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $clock_nets [$net getId]]} {
      continue
    }
    dict set clock_nets [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([repeater_cell $inst] || [[$iterm getMTerm] getName] eq "CLK"
          && [regexp {gcp} [[$inst getMaster] getName]])} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }

  # Find each net's segments across the cuts: its horizontal guides north of the partitions, joined along each
  # gcell row of each layer
  set segments [dict create]
  set lowest [[[ord::get_db_tech] findLayer $::min_routing_layer] getRoutingLevel]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set rows [dict create]
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      if {[$layer getDirection] ne "HORIZONTAL" || [$layer getRoutingLevel] < $lowest
          || [$box yMin] + [$box yMax] < 2 * $north} {
        continue
      }
      dict lappend rows [list [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2}]] [list [$box xMin] [$box xMax]]
    }
    dict for {row spans} $rows {
      set merged {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2
        if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
        } else {
          lappend merged $span
        }
      }
      foreach span $merged {
        lassign $span x1 x2
        dict for {cut x} $cuts {
          if {$x1 < $x && $x2 > $x} {
            dict lappend segments [$net getId] [list $cut {*}$row]
          }
        }
      }
    }
  }

  # Follow each wire through its repeaters and sort it at each cut that it crosses
  set scan_enable [[$block findBTerm scan_en] getNet]
  set seen [dict create]
  set kinds [dict create]
  set buses [dict create]
  set places [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $seen [$net getId]]} {
      continue
    }
    set queue [list $net]
    set nets {}
    set ends {}
    set root ""
    while {[llength $queue]} {
      set next [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {[dict exists $seen [$next getId]]} {
        continue
      }
      dict set seen [$next getId] 1
      lappend nets $next
      foreach iterm [$next getITerms] {
        set inst [$iterm getInst]
        if {[repeater_cell $inst]} {
          foreach other [$inst getITerms] {
            set beyond [$other getNet]
            if {$beyond ne "NULL" && [$beyond getSigType] ni {POWER GROUND}} {
              lappend queue $beyond
            }
          }
        } else {
          lappend ends $iterm
          if {[$iterm isOutputSignal]} {
            set root $next
          }
        }
      }
      foreach bterm [$next getBTerms] {
        lappend ends $bterm
        if {[$bterm getIoType] eq "INPUT"} {
          set root $next
        }
      }
    }
    set crossings {}
    set clock 0
    foreach member $nets {
      if {[dict exists $segments [$member getId]]} {
        lappend crossings {*}[dict get $segments [$member getId]]
      }
      if {[dict exists $clock_nets [$member getId]]} {
        set clock 1
      }
    }
    if {![llength $crossings]} {
      continue
    }

    # Sort the wire's pins by side at each cut, with and without the scan pins
    set from ""
    set to {}
    set has_port 0
    set xs {}
    set scan {}
    foreach end $ends {
      lassign [object_xy $end] x y
      set port [string match *BTerm* [$end getTypeName]]
      if {$port ? $y < $corridor : $y < $north && [[[$end getInst] getMaster] getName] ne $::quad_master} {
        continue
      }
      lappend xs $x
      lappend scan [scan_pin $end]
      if {$port && ![scan_pin $end]} {
        set has_port 1
      }
      if {$port ? [$end getIoType] eq "INPUT" : [$end isOutputSignal]} {
        set from [cut_unit $end]
      } else {
        lappend to [cut_unit $end]
      }
    }
    set units "$from to [join [lsort -unique $to] {, }]"
    if {$root eq ""} {
      set root $net
    }
    set bus [bus_name $root "$from to [join [compact_units $to] {, }]"]

    dict for {cut x} $cuts {
      set count 0
      foreach crossing $crossings {
        if {[lindex $crossing 0] eq $cut} {
          incr count
          lassign $crossing - layer y
          set where ""
          foreach name $band_names {
            lassign [band $name] low high
            if {[um $y] >= $low && [um $y] < $high} {
              set where $name
            }
          }
          dict incr places [list $cut $where $layer]
        }
      }
      if {!$count} {
        continue
      }
      set sides {0 0}
      set functional_sides {0 0}
      foreach end_x $xs is_scan $scan {
        set side [expr {$end_x < $x ? 0 : 1}]
        lset sides $side 1
        if {!$is_scan} {
          lset functional_sides $side 1
        }
      }
      if {$clock} {
        set kind clock
      } elseif {[lsearch -exact $nets $scan_enable] >= 0} {
        set kind "scan enable"
      } elseif {$functional_sides eq {1 1}} {
        set kind [expr {$has_port ? "top port" : "signal"}]
      } elseif {$sides eq {1 1}} {
        set kind "scan chain"
      } else {
        set kind detour
      }
      dict incr kinds [list $cut $kind wires]
      dict incr kinds [list $cut $kind segments] $count
      set label [expr {$kind eq "signal" ? $bus : $kind}]
      dict incr buses [list $cut $kind $label $units wires]
      dict incr buses [list $cut $kind $label $units segments] $count
    }
  }

  # Write every bus to the table and the totals to the summary
  set table [open $table_path w]
  puts $table "cut\tx_um\tkind\tbus\tunits\twires\tsegments"
  foreach key [lsort [dict keys $buses]] {
    lassign $key cut kind label units what
    if {$what eq "wires"} {
      puts $table [join [list $cut [format %.2f [um [dict get $cuts $cut]]] $kind $label $units [dict get $buses $key] \
        [dict get $buses [lreplace $key end end segments]]] \t]
    }
  }
  close $table
  puts $summary "Horizontal segments across the cuts north of the partitions, counted from the global route guides"
  dict for {cut x} $cuts {
    puts $summary [format "  %s at x = %.2f um" $cut [um $x]]
    set total_wires 0
    set total_segments 0
    foreach kind {signal {top port} {scan chain} {scan enable} clock detour} {
      set wires [expr {[dict exists $kinds [list $cut $kind wires]] ? [dict get $kinds [list $cut $kind wires]] : 0}]
      set count [expr {[dict exists $kinds [list $cut $kind segments]] ? [dict get $kinds [list $cut $kind segments]] : 0}]
      puts $summary [format "    %-12s %5d wires %5d segments" $kind $wires $count]
      incr total_wires $wires
      incr total_segments $count
    }
    puts $summary [format "    %-12s %5d wires %5d segments" "in all" $total_wires $total_segments]
    set by_place {}
    dict for {key count} $places {
      lassign $key place_cut where layer
      if {$place_cut eq $cut} {
        lappend by_place "$where $layer $count"
      }
    }
    puts $summary "    by band and layer: [join [lsort $by_place] {; }]"
    puts $summary "    router's usage, its reserve included, over capacity east of the cut: [join [cut_capacity $x] {; }]"
    set widest {}
    dict for {key count} $buses {
      lassign $key bus_cut kind label units what
      if {$bus_cut eq $cut && $kind eq "signal" && $what eq "segments"} {
        lappend widest [list $count [dict get $buses [lreplace $key end end wires]] $label]
      }
    }
    set merged [dict create]
    foreach entry $widest {
      lassign $entry count wires label
      dict incr merged $label $count
    }
    puts $summary "    widest signal buses (segments):"
    foreach {label count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $merged] 0 23] {
      puts $summary [format "      %5d  %s" $count $label]
    }
  }
}

# Sum the router's overflow by layer and band
proc report_layer_overflow {summary} {
  global band_names
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set bands {}
  foreach y $grid_y {
    set where ""
    foreach name $band_names {
      lassign [band $name] low high
      if {[um $y] >= $low && [um $y] < $high} {
        set where $name
      }
    }
    lappend bands $where
  }
  puts $summary "Overflow by layer and band: tracks short (gcells short) against the router's capacity"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < [[[ord::get_db_tech] findLayer $::min_routing_layer] getRoutingLevel]
        || [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $::max_routing_layer] getRoutingLevel]} {
      continue
    }
    set short [dict create]
    set cells [dict create]
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set where [lindex $bands $j]
      for {set i 0} {$i < [llength $grid_x]} {incr i} {
        set over [expr {int([$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j])}]
        if {$over > 0} {
          dict incr short $where $over
          dict incr cells $where
        }
      }
    }
    set line {}
    foreach name $band_names {
      if {[dict exists $short $name]} {
        lappend line "$name [dict get $short $name] ([dict get $cells $name])"
      }
    }
    puts $summary [format "  %-10s %s" [$layer getName] [expr {[llength $line] ? [join $line {, }] : "none"}]]
  }
}

# Write a PNG of rows of RGB bytes
proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

proc write_png {path width rows} {
  set raw ""
  foreach row $rows {
    append raw \x00 $row
  }
  set file [open $path wb]
  puts -nonewline $file "\x89PNG\r\n\x1a\n"
  puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width [llength $rows] 8 2 0 0 0]]
  puts -nonewline $file [png_chunk IDAT [zlib compress $raw]]
  puts -nonewline $file [png_chunk IEND ""]
  close $file
}

# Paint a box in database units onto a picture of gcells
proc paint {picture_name step box colour} {
  upvar $picture_name picture
  lassign $box x1 y1 x2 y2
  set last_column [expr {[llength [lindex $picture 0]] - 1}]
  set last_row [expr {[llength $picture] - 1}]
  for {set j [expr {max(0, $y1 / $step)}]} {$j <= min($last_row, ($y2 - 1) / $step)} {incr j} {
    for {set i [expr {max(0, $x1 / $step)}]} {$i <= min($last_column, ($x2 - 1) / $step)} {incr i} {
      lset picture $j $i $colour
    }
  }
}

# Draw the router's congestion, a square of pixels a gcell, over the partitions, macros, fences and cuts
proc write_congestion_map {path {scale 2}} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set columns [llength $grid_x]
  set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set rows [llength $grid_y]
  set blank [binary format c3 {24 24 24}]
  set picture [lrepeat $rows [lrepeat $columns $blank]]

  foreach row [$block getRows] {
    set box [$row getBBox]
    paint picture $step [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [binary format c3 {56 56 56}]
  }
  set shade 0
  foreach group [$block getGroups] {
    set colour [binary format c3 [expr {[incr shade] % 2 ? {84 84 96} : {72 72 84}}]]
    foreach box [[$group getRegion] getBoundaries] {
      paint picture $step [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $colour
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set colour [binary format c3 [expr {[$master getName] eq $::quad_master ? {40 60 110} : {40 100 50}}]]
    paint picture $step [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $colour
  }

  # Paint each gcell by the tracks short on its most crowded layer, yellow at one and red at eight or more
  set lowest [[[ord::get_db_tech] findLayer $::min_routing_layer] getRoutingLevel]
  set highest [[[ord::get_db_tech] findLayer $::max_routing_layer] getRoutingLevel]
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
      lappend layers $layer
    }
  }
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set short 0
      foreach layer $layers {
        set short [expr {max($short, int([$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]))}]
      }
      if {$short > 0} {
        set green [expr {max(0, 255 - 255 * ($short - 1) / 7)}]
        lset picture $j $i [binary format c3 [list 255 $green 0]]
      }
    }
  }

  # Mark the cuts of the crossing report
  lassign [band partitions] - partitions_top
  foreach cut_x [dict values [crossing_cuts]] {
    paint picture $step [list $cut_x [dbu $partitions_top] [expr {$cut_x + 1}] [[$block getDieArea] yMax]] \
      [binary format c3 {255 255 255}]
  }

  # Write the rows north first
  set lines {}
  for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
    set line ""
    foreach colour [lindex $picture $j] {
      append line [string repeat $colour $scale]
    }
    for {set k 0} {$k < $scale} {incr k} {
      lappend lines $line
    }
  }
  write_png $path [expr {$columns * $scale}] $lines
}
