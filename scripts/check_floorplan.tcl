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

proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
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

# Macros: found by master, banks by their index
set banks {}
foreach inst [instances_of $bank_master] {
  dict set banks [index_of [$inst getName] {bank[^0-9]*([0-9]+)}] $inst
}
result [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}}] banks "indices [lsort -integer [dict keys $banks]]"
set link [lindex [instances_of $link_master] 0]
set desc [lindex [instances_of $desc_master] 0]
result [expr {[llength [instances_of $link_master]] == 1 && [llength [instances_of $desc_master]] == 1}] \
  memories "one cell-link and one descriptor macro"

# Row A: banks 0 to 3 and the cell links, pins south, over the crossbar strip, with routing gaps
set row_a [lsort -command by_x [concat [lmap b {0 1 2 3} {dict get $banks $b}] [list $link]]]
set row_a_south [lsort -unique [lmap inst $row_a {lindex [box_um $inst] 1}]]
set row_a_orients [lsort -unique [lmap inst $row_a {$inst getOrient}]]
result [expr {[llength $row_a_south] == 1 && $row_a_orients eq "R0"}] row_a "bottoms $row_a_south um, orientations $row_a_orients"
set gaps {}
for {set i 0} {$i < 4} {incr i} {
  lappend gaps [format %.2f [expr {[lindex [box_um [lindex $row_a [expr {$i + 1}]]] 0] - [lindex [box_um [lindex $row_a $i]] 2]}]]
}
result [expr {[tcl::mathfunc::min {*}$gaps] >= 25.0}] row_a_gaps "$gaps um, at least 25"
set row_a_north [tcl::mathfunc::max {*}[lmap inst $row_a {lindex [box_um $inst] 3}]]
set strip [expr {[lindex $row_a_south 0] - $quad_north}]
result [expr {$strip >= 80.0}] crossbar_strip [format "%.2f um between partitions and row A, at least 80" $strip]

# Row B: banks 4 to 7, pins south, the descriptor macro mirrored under bank 7
set row_b [lsort -command by_x [lmap b {4 5 6 7} {dict get $banks $b}]]
set row_b_south [lsort -unique [lmap inst $row_b {lindex [box_um $inst] 1}]]
set row_b_orients [lsort -unique [lmap inst $row_b {$inst getOrient}]]
set row_b_order [lmap inst $row_b {index_of [$inst getName] {bank[^0-9]*([0-9]+)}}]
result [expr {[llength $row_b_south] == 1 && $row_b_orients eq "R0" && $row_b_order eq {4 5 6 7}}] row_b \
  "banks $row_b_order, bottoms $row_b_south um, orientations $row_b_orients"
lassign [box_um [dict get $banks 7]] bank7_west bank7_south bank7_east
lassign [box_um $desc] desc_west desc_south desc_east desc_north
set interface [expr {$bank7_south - $desc_north}]
result [expr {[$desc getOrient] eq "MX" && abs($desc_west - $bank7_west) < 1.0 && abs($interface - 40.0) < 0.5}] \
  descriptor [format "%s under bank 7, %.2f um interface gap, 40 wanted" [$desc getOrient] $interface]
set widest 0.0
foreach row [list $row_a $row_b] {
  set widest [expr {max($widest, [lindex [box_um [lindex $row end]] 2] - [lindex [box_um [lindex $row 0]] 0])}]
}
result [expr {$widest <= $row_east - $row_west + 1.0}] macro_rows [format "widest %.2f um, partition row %.2f um" \
  $widest [expr {$row_east - $row_west}]]
set margin [expr {$die_north - [lindex [box_um [dict get $banks 4]] 3]}]
result [expr {$margin >= 15.0}] north_margin [format "%.2f um, at least 15" $margin]

# Keep-outs: no cells in the channels, the margins beside the partitions or row A's gaps
set keep_outs [list [list $die_west $quad_south $row_west $quad_north] [list $row_east $quad_south $die_east $quad_north]]
for {set i 0} {$i < 3} {incr i} {
  lappend keep_outs [list [lindex [box_um [lindex $quads $i]] 2] $quad_south \
    [lindex [box_um [lindex $quads [expr {$i + 1}]]] 0] $quad_north]
}
for {set i 0} {$i < 4} {incr i} {
  lappend keep_outs [list [lindex [box_um [lindex $row_a $i]] 2] [lindex $row_a_south 0] \
    [lindex [box_um [lindex $row_a [expr {$i + 1}]]] 0] $row_a_north]
}
set intruders 0
set cell_area 0.0
set strip_area 0.0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  lassign [box_um $inst] x1 y1 x2 y2
  set cell_area [expr {$cell_area + ($x2 - $x1) * ($y2 - $y1)}]
  if {$y1 >= $quad_north && $y2 <= [lindex [box_um [dict get $banks 4]] 1]} {
    set strip_area [expr {$strip_area + ($x2 - $x1) * ($y2 - $y1)}]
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

# Utilization of the strips' rows, at most 70% after repair for 60% at synthesis
set strip_south $quad_north
set strip_north [lindex [box_um [dict get $banks 4]] 1]
set strip_rows 0.0
foreach row [$block getRows] {
  lassign [box_um $row] x1 y1 x2 y2
  if {$y1 >= $strip_south && $y2 <= $strip_north} {
    set strip_rows [expr {$strip_rows + ($x2 - $x1) * ($y2 - $y1)}]
  }
}
set utilization [expr {100.0 * $strip_area / $strip_rows}]
result [expr {$utilization <= 70.0}] utilization [format "%.1f%% of %.0f um2 of rows between the partitions and row B, %.0f um2 of cells in all" \
  $utilization $strip_rows $cell_area]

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

# Supply taps: six a rail on the north edge, the ones sign-off feeds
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
  set north [llength [lmap tap $taps {expr {[lindex $tap 1] > [lindex [box_um [dict get $banks 4]] 3] ? 1 : [continue]}}]]
  result [expr {[llength $taps] == $taps_per_rail && $north == $taps_per_rail && [lsort $taps] eq [lsort $sources]}] \
    taps_$name "[llength $taps] taps, $north on the north margin, sign-off sources [expr {[lsort $taps] eq [lsort $sources] ? "agree" : "differ"}]"
}

# Supply vias out of the corridor's centre crossing
set crossing_west [lindex [box_um [$block findBTerm {rx_tdata[63]}]] 0]
set crossing_east [lindex [box_um [$block findBTerm {tx_tready[8]}]] 2]
set vias 0
set strap_width 0.0
set row_a_line [expr {([lindex $row_a_south 0] + $row_a_north) / 2}]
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
        if {$bottom ne "TopMetal1" && $y1 < $quad_south && $x1 < $crossing_east && $x2 > $crossing_west} {
          incr vias
        }
      } elseif {[[$sbox getTechLayer] getName] eq "TopMetal1" && $y1 < $row_a_line && $y2 > $row_a_line
                && $x1 >= $row_west && $x2 <= $row_east} {
        set strap_width [expr {$strap_width + $x2 - $x1}]
      }
    }
  }
}
result [expr {$vias == 0}] centre_crossing [format "%d supply vias below TopMetal1 between %.1f and %.1f um" \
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

# Scan chains, once stitched: trace each from its input through the scan data pins
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SCD"} {
      return [list flop $inst Q]
    }
    if {[[$inst getMaster] getName] eq $::quad_master && [string match scan_in* $pin]} {
      return [list partition $inst [string map {scan_in scan_out} $pin]]
    }
    if {[string match {*dllrq*} [[$inst getMaster] getName]] && $pin eq "D"} {
      return [list latch $inst Q]
    }
    if {[regexp {sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && $pin eq "A"} {
      return [list buffer $inst X]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port {} {}]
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
  set quad_chain [expr {[info exists ::env(TOP_QUAD_CHAIN)] ? $::env(TOP_QUAD_CHAIN) : 0}]
  set totals [lmap length $lengths {expr {$length + $quad_chain}}]
  set mean [expr {([tcl::mathop::+ {*}$totals]) / double([llength $totals])}]
  set spread [expr {100.0 * ([tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]) / $mean}]
  result [expr {[llength $broken] == 0 && [tcl::mathfunc::max {*}$totals] <= 1100 && $spread <= 2.0}] chains \
    [format "%d chains, %d to %d flops with %d in each partition chain, %.1f%% apart, %d broken" \
      [llength $totals] [tcl::mathfunc::min {*}$totals] [tcl::mathfunc::max {*}$totals] $quad_chain $spread [llength $broken]]
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
