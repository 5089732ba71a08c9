# swp_quad floorplan and scan check
source flow/common/kit.tcl
source flow/swp_quad/config.tcl
read_db $::env(QUAD_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "check_quad: $::env(QUAD_CHECK_DB)"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc rect_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_um {object} {
  return [rect_um [$object getBBox]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Outline: 1:1.4, taller than wide
lassign [rect_um [$block getDieArea]] die_west die_south die_east die_north
set aspect [expr {($die_north - $die_south) / ($die_east - $die_west)}]
result [expr {abs($aspect - $target_aspect) <= 0.05}] outline [format "%.1f x %.1f um, aspect %.3f, %.2f wanted" \
  [expr {$die_east - $die_west}] [expr {$die_north - $die_south}] $aspect $target_aspect]

# Macros: one of each, stacked at the south edge, mirrored so that their pins face north
set lower [instances_of $vl_table_macro]
set upper [instances_of $queue_macro]
set found [expr {[llength $lower] == 1 && [llength $upper] == 1}]
result $found macros "[llength $lower] VL table and [llength $upper] queue macros, one of each wanted"
if {!$found} {
  puts "CHECK QUAD FAIL: $failures failed"
  exit 1
}
lassign [box_um $lower] lower_west lower_south lower_east lower_north
lassign [box_um $upper] upper_west upper_south upper_east upper_north
lassign [rect_um [$block getCoreArea]] core_west core_south core_east core_north
set orients [list [$lower getOrient] [$upper getOrient]]
result [expr {$orients eq {MX MX}}] macro_orientation "$orients, MX MX wanted so that the pins face north"
set centred [expr {abs(($lower_west + $lower_east) - ($die_west + $die_east)) <= 1.0 \
  && abs(($upper_west + $upper_east) - ($die_west + $die_east)) <= 1.0}]
result [expr {$centred && abs($lower_south - $core_south) < 0.01 && $upper_south > $lower_north}] macro_stack \
  [format "lower at %.2f um on the core's edge, upper at %.2f um above it, %s" $lower_south $upper_south \
    [expr {$centred ? "centred" : "off centre"}]]
set channel [expr {$upper_south - $lower_north}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
result [expr {$channel >= $macro_channel - 0.01 && $channel < $macro_channel + $row_height}] channel \
  [format "%.2f um between the macros, %.1f planned" $channel $macro_channel]
set side_gap [expr {min($lower_west - $die_west, $die_east - $lower_east)}]
result [expr {$side_gap >= $min_side_gap}] side_gaps [format "%.2f um beside the lower macro, at least %.1f" \
  $side_gap $min_side_gap]

# Keep-outs: no cell in a macro's halo
set intruders 0
set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [box_um $inst] x1 y1 x2 y2
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  if {[$master isFiller]} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  foreach macro [list $lower $upper] {
    lassign [box_um $macro] m1 n1 m2 n2
    if {$x1 < $m2 + $macro_halo - 0.01 && $x2 > $m1 - $macro_halo + 0.01 \
      && $y1 < $n2 + $macro_halo - 0.01 && $y2 > $n1 - $macro_halo + 0.01} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] keep_outs "$intruders cells within $macro_halo um of a macro"

# Utilization of the area beside the macros
set macro_area 0.0
foreach macro [list $lower $upper] {
  lassign [box_um $macro] m1 n1 m2 n2
  set macro_area [expr {$macro_area + ($m2 - $m1) * ($n2 - $n1)}]
}
set free [expr {($core_east - $core_west) * ($core_north - $core_south) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
result [expr {$utilization <= $max_utilization}] utilization [format "%.1f%% of %.0f um2 beside the macros, at most %.0f%%" \
  $utilization $free $max_utilization]

# Outline: the synthesized logic, its flops at scan size, at the specification's 62% of the die beside the macros,
# within one point. The floorplan records that area in the database before any cell is added.
set recorded [odb::dbDoubleProperty_find $block scanned_logic_area_um2]
if {$recorded eq "NULL"} {
  result 0 outline_utilization "no synthesized logic area recorded in the database"
} else {
  set die_free [expr {($die_east - $die_west) * ($die_north - $die_south) - $macro_area}]
  set planned [expr {100.0 * [$recorded getValue] / $die_free}]
  result [expr {abs($planned - 100.0 * $target_utilization) <= 1.0}] outline_utilization \
    [format "synthesized logic at scan size %.0f um2, %.1f%% of %.0f um2 beside the macros, %.0f%% wanted within one point" \
      [$recorded getValue] $planned $die_free [expr {100.0 * $target_utilization}]]
}

# Pins: each lane's stream pins together on the south edge in the MAC block's order, the rest on the north edge
set stream {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach base $stream_lane_pins {
    if {$base in {rx_tdata tx_tdata}} {
      for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
        lappend stream "$base\[$bit\]"
      }
    } else {
      lappend stream "$base\[$lane\]"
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
  set lane [expr {[lsearch -exact $stream $name] / 24}]
  set west_side [expr {$x2 < $lower_west}]
  if {$y1 > $die_south + 1.0 || $x1 <= $last || $west_side != ($lane < 2)} {
    lappend misplaced $name
  }
  set last $x1
}
result [expr {[llength $misplaced] == 0}] stream_pins \
  "[expr {[llength $stream] - [llength $misplaced]}] of [llength $stream] south in order[expr {[llength $misplaced] ? ", first wrong [lindex $misplaced 0]" : ""}]"
set off_north {}
set off_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer} {
        lappend off_layer [$bterm getName]
      }
    }
  }
  if {[lsearch -exact $stream [$bterm getName]] >= 0} {
    continue
  }
  lassign [box_um $bterm] x1 y1 x2 y2
  if {[llength [$bterm getBPins]] == 0 || $y2 < $die_north - 1.0} {
    lappend off_north [$bterm getName]
  }
}
result [expr {[llength $off_north] == 0}] north_pins "[llength $off_north] other ports off the north edge [lrange $off_north 0 4]"
result [expr {[llength $off_layer] == 0}] pin_layer "[llength $off_layer] pins off $pin_layer [lrange $off_layer 0 4]"

# Routing layers: signals up to the specification's top layer, supply stripes on the layer above
set limits [read [set file [open signoff/swp_quad.limits.toml]]][close $file]
regexp {\ntop_layer = "([^"]+)"} $limits - top_layer
regexp {\ntop_supply_layer = "([^"]+)"} $limits - top_supply_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set too_high 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set high 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      set high 1
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {!$high && [$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        set high 1
      }
    }
  }
  incr too_high $high
}
set supply_top ""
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
result [expr {$too_high == 0 && $supply_top eq $top_supply_layer && [lindex [split $route_layers -] 1] eq $top_layer}] \
  routing_layers "signals on $route_layers ($top_layer allowed, $too_high nets above), grid up to $supply_top ($top_supply_layer wanted)"

# Scan chains: trace each from its input through repeaters and scan data pins to its output
proc repeater_kind {inst} {
  if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"} {
    return [expr {[string match *inv* [[$inst getMaster] getName]] ? "inv" : "buf"}]
  }
  return ""
}

# Find where a chain goes on from a net: the scan data pin, lockup latch or scan output behind buffers and inverter
# pairs, with the count of inversions on the way
proc chain_steps {net} {
  set steps {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [repeater_kind $inst]
      if {$pin eq "SCD"} {
        lappend steps [list flop $inst $inverted]
      } elseif {[[$inst getMaster] getName] eq $::lockup_latch && $pin eq "D"} {
        lappend steps [list latch $inst $inverted]
      } elseif {$kind ne "" && $pin eq "A" && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend nets [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ ($kind eq "inv")}]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend steps [list port $bterm $inverted]
      }
    }
  }
  return $steps
}

# Trace a clock pin back through the tree's buffers and inverters to the clock port or gate that drives it
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set kind [repeater_kind [$driver getInst]]
    if {$kind eq ""} {
      return [list [[$driver getInst] getName] $inverted]
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list none $inverted]
}

set scan_masters [dict values $scan_twins]
set flops [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $scan_masters ? 1 : [continue]}}]]
set plain [llength [lmap inst [$block getInsts] {expr {[dict exists $scan_twins [[$inst getMaster] getName]] ? 1 : [continue]}}]]
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
set lengths {}
set faults {}
set seen 0
foreach name $inputs {
  set net [[$block findBTerm $name] getNet]
  set length 0
  set tail ""
  set end ""
  while {1} {
    set steps [chain_steps $net]
    if {[llength $steps] != 1} {
      lappend faults "$name forks or stops after $length flops"
      break
    }
    lassign [lindex $steps 0] kind object inverted
    if {$inverted} {
      lappend faults "$name inverts before [$object getName]"
    }
    if {$kind eq "flop"} {
      incr length
      set tail $object
      set net [[$object findITerm Q] getNet]
      if {$net eq "NULL" || $length > $flops} {
        lappend faults "$name breaks at [$object getName]"
        break
      }
      continue
    }
    if {$kind eq "port"} {
      lappend faults "$name reaches [$object getName] without a lockup latch"
      break
    }

    # Lockup latch: open while the last flop's clock is low, never reset, into the matching scan output
    set latch $object
    set reset_net [[$latch findITerm RESET_B] getNet]
    set tie [expr {$reset_net eq "NULL" ? "NULL" : [$reset_net getFirstOutput]}]
    if {$tail eq "" || [clock_root [$latch findITerm GATE_N]] ne [clock_root [$tail findITerm CLK]]} {
      lappend faults "$name: [$latch getName] is not on the last flop's clock"
    }
    if {$tie eq "NULL" || ![string match *tiehi* [[[$tie getInst] getMaster] getName]]} {
      lappend faults "$name: [$latch getName] has its reset untied"
    }
    set after [chain_steps [[$latch findITerm Q] getNet]]
    set want [string map {scan_in scan_out} $name]
    if {[llength $after] != 1 || [lindex $after 0 0] ne "port" || [[lindex $after 0 1] getName] ne $want
      || [lindex $after 0 2]} {
      lappend faults "$name: [$latch getName] does not drive $want alone"
    }
    foreach pattern $sync_first_stages {
      if {[string match $pattern [$tail getName]]} {
        lappend faults "$name ends on a synchronizer's first stage [$tail getName]"
      }
    }
    break
  }
  incr seen $length
  lappend lengths $length
}
if {[llength $lengths] == 0} {
  result 0 chains "no scan inputs"
} else {
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$mean > 0 ? 100.0 * max($longest - $mean, $mean - $shortest) / $mean : 100.0}]
  result [expr {[llength $faults] == 0 && $seen == $flops && $plain == 0 && $longest <= 1100 && $spread <= 2.0}] \
    chains [format "%d chains of %d to %d flops, %.2f%% from the mean, %d of %d scan flops, %d plain flops%s" \
      [llength $lengths] $shortest $longest $spread $seen $flops $plain \
      [expr {[llength $faults] ? ", [lindex $faults 0]" : ""}]]
}

# Scan enable: every scan flop and clock gate behind scan_en, through repeaters of the kit's fanout at most
set reached 0
set gates 0
set overloaded 0
set inverted_loads 0
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind ne ""} {
      lappend nets [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ ($kind eq "inv")}]]
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      if {$inverted} {
        incr inverted_loads
      } elseif {[[$inst getMaster] getName] in $scan_masters} {
        incr reached
      } else {
        incr gates
      }
    }
  }
  if {$loads > $max_fanout} {
    incr overloaded
  }
}
set all_gates [llength [lmap inst [$block getInsts] {expr {[string match *slgcp* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
result [expr {$reached == $flops && $gates == $all_gates && $overloaded == 0 && $inverted_loads == 0}] scan_enable \
  "$reached of $flops scan flops and $gates of $all_gates clock gates on scan_en, $inverted_loads inverted, $overloaded nets over a fanout of $max_fanout"

# Grid: Metal5 straps of each rail across the logic north of the upper macro, at most a strap pitch apart
set logic_south [expr {$upper_north + $macro_halo}]
set detail {}
set straps_ok 1
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal5"} {
        continue
      }
      lassign [rect_um $sbox] west south east north
      if {$east - $west >= ($core_east - $core_west) / 2 && $south >= $logic_south} {
        lappend centres [expr {($south + $north) / 2}]
      }
    }
  }
  set widest 0.0
  set previous $logic_south
  foreach centre [concat [lsort -real -unique $centres] $core_north] {
    set widest [expr {max($widest, $centre - $previous)}]
    set previous $centre
  }
  if {[llength $centres] == 0 || $widest > $core_strap_pitch + $row_height} {
    set straps_ok 0
  }
  lappend detail [format "%s %d straps, widest gap %.2f um" $net_name [llength $centres] $widest]
}
result $straps_ok grid_straps "[join $detail {, }] above the upper macro, at most [format %.2f [expr {$core_strap_pitch + $row_height}]] um"

if {$failures} {
  puts "CHECK QUAD FAIL: $failures failed"
  exit 1
}
puts "CHECK QUAD PASS"
