# swp_top floorplan check
source flow/swp_top/settings.tcl
read_db $::env(TOP_CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_west [um [$die xMin]]
set die_south [um [$die yMin]]
set die_east [um [$die xMax]]
set die_north [um [$die yMax]]
set failures 0

# Read the misses that signoff/pending lists for this check, under floorplan/swp_top/ITEM
set pending [dict create]
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  while {[gets $file line] >= 0} {
    if {[regexp {^floorplan/swp_top/(\S+)\s+(.*)$} $line - item reason]} {
      dict set pending $item $reason
    }
  }
  close $file
}

proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } elseif {[dict exists $::pending $name]} {
    puts "FAIL $name: $detail (pending: [dict get $::pending $name])"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc box_um {object} {
  set box [expr {[string match *SBox* [$object getTypeName]] ? $object : [$object getBBox]}]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc index_of {name pattern} {
  if {[regexp $pattern $name - index]} {
    return $index
  }
  return -1
}

proc by_x {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}

# Partitions: four abreast, in order, unmirrored, with narrow channels
set quads [lsort -command by_x [instances_of $quad_master]]
set order [lmap quad $quads {index_of [$quad getName] {([0-9]+)$}}]
result [expr {$order eq {0 1 2 3}}] partitions "west to east $order"
set orients [lsort -unique [lmap quad $quads {$quad getOrient}]]
set bottoms [lsort -unique [lmap quad $quads {lindex [box_um $quad] 1}]]
result [expr {$orients eq "R0" && [llength $bottoms] == 1}] partition_row "orientations $orients, bottoms $bottoms um"
set channels {}
for {set i 0} {$i < [llength $quads] - 1} {incr i} {
  lappend channels [format %.2f [expr {[lindex [box_um [lindex $quads [expr {$i + 1}]]] 0] \
    - [lindex [box_um [lindex $quads $i]] 2]}]]
}
result [expr {[llength $channels] == 3 && [tcl::mathfunc::max {*}$channels] <= 25.0 \
  && [tcl::mathfunc::min {*}$channels] >= 0.0}] channels "$channels um, at most 25"
set row_west [lindex [box_um [lindex $quads 0]] 0]
set row_east [lindex [box_um [lindex $quads end]] 2]
set quad_south [lindex $bottoms 0]
set quad_north [lindex [box_um [lindex $quads 0]] 3]
result [expr {$quad_south - $die_south >= 80.0}] corridor [format "%.2f um under the partitions, at least 80" \
  [expr {$quad_south - $die_south}]]

# Macros: found by master, banks by their index, each row as the flow's settings list it
set banks {}
foreach inst [instances_of $bank_master] {
  dict set banks [index_of [$inst getName] {bank[^0-9]*([0-9]+)}] $inst
}
result [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}}] banks "indices [lsort -integer [dict keys $banks]]"
result [expr {[llength [instances_of $link_master]] == 1 && [llength [instances_of $desc_master]] == 1}] \
  memories "one cell-link and one descriptor macro"

# Rows A and B: in the listed order west to east, pins south on one line, within the partition row
proc check_row {name entries} {
  set row [lmap entry $entries {row_macro $entry}]
  set order [lmap inst [lsort -command by_x $row] {lsearch -exact $row $inst}]
  set souths [lsort -unique [lmap inst $row {lindex [box_um $inst] 1}]]
  set orients [lsort -unique [lmap inst $row {$inst getOrient}]]
  set expected {}
  for {set i 0} {$i < [llength $row]} {incr i} {
    lappend expected $i
  }
  result [expr {$order eq $expected && [llength $souths] == 1 && $orients eq "R0"}] $name \
    "[join $entries { }] west to east [expr {$order eq $expected ? "in order" : "out of order"}], bottoms $souths um, orientations $orients"
  return [lsort -command by_x $row]
}
set row_a [check_row row_a $row_a_macros]
set row_b [check_row row_b $row_b_macros]
set gaps {}
for {set i 0} {$i < [llength $row_a] - 1} {incr i} {
  lappend gaps [format %.2f [expr {[lindex [box_um [lindex $row_a [expr {$i + 1}]]] 0] - [lindex [box_um [lindex $row_a $i]] 2]}]]
}
result [expr {[tcl::mathfunc::min {*}$gaps] >= $macro_gap}] row_a_gaps "$gaps um, at least $macro_gap"
set row_a_south [lindex [box_um [lindex $row_a 0]] 1]
set row_a_north [tcl::mathfunc::max {*}[lmap inst $row_a {lindex [box_um $inst] 3}]]
set row_b_south [lindex [box_um [lindex $row_b 0]] 1]
set strip [expr {$row_a_south - $quad_north}]
result [expr {$strip >= $crossbar_strip_min}] crossbar_strip [format "%.2f um between partitions and row A, at least %.0f" \
  $strip $crossbar_strip_min]
set strip [expr {$row_b_south - $row_a_north}]
result [expr {$strip >= $bank_strip_min}] bank_strip [format "%.2f um between rows A and B, at least %.0f" $strip $bank_strip_min]
set widest 0.0
foreach row [list $row_a $row_b] {
  set widest [expr {max($widest, [lindex [box_um [lindex $row end]] 2] - [lindex [box_um [lindex $row 0]] 0])}]
}
result [expr {$widest <= $row_east - $row_west + 1.0}] macro_rows [format "widest %.2f um, partition row %.2f um" \
  $widest [expr {$row_east - $row_west}]]
set row_b_north [tcl::mathfunc::max {*}[lmap inst $row_b {lindex [box_um $inst] 3}]]
set margin [expr {$die_north - $row_b_north}]
result [expr {$margin >= $north_margin}] north_margin [format "%.2f um, at least %.0f" $margin $north_margin]

# Keep-outs: no cells in the channels, the margins beside the partitions or row A's gaps
set keep_outs [list [list $die_west $quad_south $row_west $quad_north] [list $row_east $quad_south $die_east $quad_north]]
for {set i 0} {$i < 3} {incr i} {
  lappend keep_outs [list [lindex [box_um [lindex $quads $i]] 2] $quad_south \
    [lindex [box_um [lindex $quads [expr {$i + 1}]]] 0] $quad_north]
}
for {set i 0} {$i < [llength $row_a] - 1} {incr i} {
  lappend keep_outs [list [lindex [box_um [lindex $row_a $i]] 2] $row_a_south \
    [lindex [box_um [lindex $row_a [expr {$i + 1}]]] 0] $row_a_north]
}
set strips [list crossbar_strip $quad_north $row_a_south bank_strip $row_a_north $row_b_south]
set strip_cells [dict create crossbar_strip 0.0 bank_strip 0.0]
set strip_rows [dict create crossbar_strip 0.0 bank_strip 0.0]
set intruders 0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || [[$inst getMaster] isFiller]} {
    continue
  }
  lassign [box_um $inst] x1 y1 x2 y2
  set cell_area [expr {$cell_area + ($x2 - $x1) * ($y2 - $y1)}]
  foreach {name low high} $strips {
    if {$y1 >= $low && $y2 <= $high} {
      dict set strip_cells $name [expr {[dict get $strip_cells $name] + ($x2 - $x1) * ($y2 - $y1)}]
    }
  }
  foreach area $keep_outs {
    lassign $area k1 l1 k2 l2
    if {$x1 < $k2 && $x2 > $k1 && $y1 < $l2 && $y2 > $l1} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] keep_outs "$intruders cells in channels, margins or row A gaps"

# Utilization of each strip's rows, at most 70% after repair for 60% at synthesis
foreach row [$block getRows] {
  lassign [box_um $row] x1 y1 x2 y2
  foreach {name low high} $strips {
    if {$y1 >= $low && $y2 <= $high} {
      dict set strip_rows $name [expr {[dict get $strip_rows $name] + ($x2 - $x1) * ($y2 - $y1)}]
    }
  }
}
foreach {name low high} $strips {
  set utilization [expr {100.0 * [dict get $strip_cells $name] / max(1.0, [dict get $strip_rows $name])}]
  result [expr {$utilization <= 70.0}] utilization_$name [format "%.1f%% of %.0f um2 of rows" \
    $utilization [dict get $strip_rows $name]]
}

# Each strip's synthesized logic, flops at scan size, at the specification's 60% of its rows, within one point.
# The floorplan records that logic before any cell is added.
set planned_logic [dict create]
foreach {name low high} $strips {
  set recorded [odb::dbDoubleProperty_find $block logic.$name]
  if {$recorded eq "NULL"} {
    result 0 logic_$name "no synthesized logic recorded for the strip"
    continue
  }
  set planned [expr {100.0 * [$recorded getValue] / max(1.0, [dict get $strip_rows $name])}]
  dict set planned_logic $name $planned
  result [expr {abs($planned - 100.0 * $logic_utilization) <= 1.0}] logic_$name \
    [format "synthesized logic at scan size %.0f um2, %.1f%% of %.0f um2 of rows, %.0f%% wanted within one point" \
      [$recorded getValue] $planned [dict get $strip_rows $name] [expr {100.0 * $logic_utilization}]]
}
puts [format "NOTE cells: %.0f um2 in all" $cell_area]

# The outline's goal is a listed miss, which may not grow past the figures first listed for it: 11.55 mm2, with
# the crossbar and bank strips' logic at 28.8% and 27.3% of their rows or more
set die_mm2 [expr {($die_east - $die_west) * ($die_north - $die_south) / 1e6}]
set crossbar_logic [expr {[dict exists $planned_logic crossbar_strip] ? [dict get $planned_logic crossbar_strip] : 0.0}]
set bank_logic [expr {[dict exists $planned_logic bank_strip] ? [dict get $planned_logic bank_strip] : 0.0}]
result [expr {$die_mm2 <= 11.55 && $crossbar_logic >= 28.8 && $bank_logic >= 27.3}] outline_bound \
  [format "die %.2f mm2, strips' logic at %.1f%% and %.1f%%, within 11.55 mm2 and at least 28.8%% and 27.3%%" \
    $die_mm2 $crossbar_logic $bank_logic]

# Pins: streams south in the MAC block's order, everything else west
set stream {}
for {set port 0} {$port < 16} {incr port} {
  foreach side {rx tx} {
    for {set bit 7} {$bit >= 0} {incr bit -1} {
      lappend stream "${side}_tdata\[[expr {8 * $port + $bit}]\]"
    }
    foreach name {tvalid tlast tuser tready} {
      lappend stream "${side}_${name}\[$port\]"
    }
  }
}
set last -1.0
set misplaced {}
foreach name $stream {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend misplaced $name
    continue
  }
  lassign [box_um $bterm] x1 y1 x2 y2
  if {$y1 > $die_south + 1.0 || $x1 <= $last} {
    lappend misplaced $name
  }
  set last $x1
}
result [expr {[llength $misplaced] == 0}] stream_pins "[expr {[llength $stream] - [llength $misplaced]}] of [llength $stream] south in order[expr {[llength $misplaced] ? ", first wrong [lindex $misplaced 0]" : ""}]"
set off_west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [lsearch -exact $stream [$bterm getName]] >= 0} {
    continue
  }
  lassign [box_um $bterm] x1
  if {[llength [$bterm getBPins]] == 0 || $x1 > $die_west + 1.0} {
    lappend off_west [$bterm getName]
  }
}
result [expr {[llength $off_west] == 0}] west_pins "[llength $off_west] control, TAP or scan ports off the west edge [lrange $off_west 0 4]"

# Supply taps: six a rail on the north edge, as the requirements fix them, the ones sign-off feeds
set required_taps 6
set config [read [open signoff/swp_top.toml]]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set taps {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend taps [format {%.2f %.2f} [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
  }
  set sources {}
  if {[regexp "sources\\.$name = (\[^\n\]*)" $config - line]} {
    foreach {- x y} [regexp -all -inline {\[\"TopMetal2\", ([-0-9.]+), ([-0-9.]+)\]} $line] {
      lappend sources [format {%.2f %.2f} $x $y]
    }
  }
  set north [llength [lmap tap $taps {expr {[lindex $tap 1] > $row_b_north ? 1 : [continue]}}]]
  result [expr {[llength $taps] == $required_taps && $north == $required_taps && [lsort $taps] eq [lsort $sources]}] \
    taps_$name "[llength $taps] taps, $north on the north margin, sign-off sources [expr {[lsort $taps] eq [lsort $sources] ? "agree" : "differ"}]"
}

# Supply vias out of the corridor's centre crossing, but for the column of the channel between the middle
# partitions, whose straps feed the corridor's top rows there
set crossing_west [lindex [box_um [$block findBTerm {rx_tdata[63]}]] 0]
set crossing_east [lindex [box_um [$block findBTerm {tx_tready[8]}]] 2]
set middle [expr {[llength $quads] / 2}]
set channel_west [lindex [box_um [lindex $quads [expr {$middle - 1}]]] 2]
set channel_east [lindex [box_um [lindex $quads $middle]] 0]
set vias 0
set strap_width 0.0
set row_a_line [expr {($row_a_south + $row_a_north) / 2}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      lassign [box_um $sbox] x1 y1 x2 y2
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom ne "TopMetal1" && $y1 < $quad_south && $x1 < $crossing_east && $x2 > $crossing_west
            && !($x1 >= $channel_west && $x2 <= $channel_east)} {
          incr vias
        }
      } elseif {[[$sbox getTechLayer] getName] eq "TopMetal1" && $y1 < $row_a_line && $y2 > $row_a_line
                && $x1 >= $row_west && $x2 <= $row_east} {
        set strap_width [expr {$strap_width + $x2 - $x1}]
      }
    }
  }
}
result [expr {$vias == 0}] centre_crossing [format "%d supply vias below TopMetal1 between %.1f and %.1f um, the middle channel aside" \
  $vias $crossing_west $crossing_east]
set share [expr {100.0 * $strap_width / ($row_east - $row_west)}]
result [expr {$share <= 21.0}] row_a_straps [format "TopMetal1 straps take %.1f%% of the layer over row A, about 20 allowed" $share]

# Routing layers: the flow's and the grid's against the specification's
set limits [read [open signoff/swp_top.limits.toml]]
regexp {\ntop_layer = "([^"]+)"} $limits - top_layer
regexp {\ntop_supply_layer = "([^"]+)"} $limits - top_supply_layer
set supply_top ""
set tech [ord::get_db_tech]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [$sbox getTechLayer]
        if {$supply_top eq "" || [$layer getRoutingLevel] > [[$tech findLayer $supply_top] getRoutingLevel]} {
          set supply_top [$layer getName]
        }
      }
    }
  }
}
set too_high 0
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      incr too_high
      break
    }
  }
}
result [expr {$max_routing_layer eq $top_layer && $supply_top eq $top_supply_layer && $too_high == 0}] routing_layers \
  "signals up to $max_routing_layer ($top_layer allowed, $too_high nets above), grid up to $supply_top ($top_supply_layer wanted)"

# Scan chains, once stitched: trace each from its input through the scan data pins and the partition's own chain,
# whose length the partition's chain list gives
source flow/swp_top/scan.tcl
set partition_chains [partition_chain_lengths $quad_views/scan_chains.tsv $lockup_latch]
# Find where a chain goes on from a net, behind any buffers: a scan data pin, a partition's scan input, a lockup
# latch or a scan output
proc next_in_chain {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port {} {}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst Q]
      }
      if {$master eq $::quad_master && [string match scan_in* $pin]} {
        return [list partition $inst [string map {scan_in scan_out} $pin]]
      }
      if {[string match {*dllrq*} $master] && $pin eq "D"} {
        return [list latch $inst Q]
      }
      if {[regexp {sg13g2_(buf|dlygate)} $master] && $pin eq "A" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [list none {} {}]
}
set stitched 0
set lengths {}
set broken {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set partitions 0
  for {set step 0} {$step < 20000} {incr step} {
    lassign [next_in_chain $net] kind inst pin
    if {$kind in {port none}} {
      break
    }
    if {$kind eq "flop"} {
      incr flops
    } elseif {$kind eq "partition"} {
      incr partitions
      regexp {\[([0-9]+)\]} $pin - index
      incr flops [dict get $partition_chains $index]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      set kind none
      break
    }
    set net [$iterm getNet]
  }
  if {$flops > 0} {
    set stitched 1
  }
  if {$kind ne "port"} {
    lappend broken [$bterm getName]
  }
  lappend lengths $flops
}
if {!$stitched} {
  puts "NOTE chains: not stitched yet, so not checked"
} else {
  set mean [expr {([tcl::mathop::+ {*}$lengths]) / double([llength $lengths])}]
  set spread [expr {100.0 * max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
  result [expr {[llength $broken] == 0 && [tcl::mathfunc::max {*}$lengths] <= 1100 && $spread <= 2.0}] chains \
    [format "%d chains of %d to %d flops, partitions' included, at most %.2f%% from the mean, %d broken" \
      [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $spread [llength $broken]]
}

# Lockup latches: each feeds only scan data pins, partitions' scan inputs and scan outputs, behind any buffers. The
# SDC's false path into the latches outside shift rests on this, since scan_en then deselects every scan data pin
# and nothing samples the scan outputs.
set latches 0
set stray {}
foreach inst [$block getInsts] {
  if {![string match {*dllrq*} [[$inst getMaster] getName]]} {
    continue
  }
  incr latches
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        lappend stray "[$inst getName] to port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {!($pin eq "SCD" || ($master eq $quad_master && [string match scan_in* $pin]))} {
        lappend stray "[$inst getName] to [$load getName]/$pin"
      }
    }
  }
}
if {$stitched} {
  result [expr {[llength $stray] == 0}] lockup_loads \
    "$latches lockup latches, [llength $stray] loads other than scan data pins and scan outputs [lrange $stray 0 4]"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
