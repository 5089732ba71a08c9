# swp_top power grid
source [file dirname [info script]]/settings.tcl
read_db $results/3_macros.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set core_x [um [[$block getCoreArea] xMin]]
set core_y [um [[$block getCoreArea] yMin]]
set quads [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of $quad_master]]

# Connect the supply pins of cells, SRAMs and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Measure the channels
set narrowest $edge_margin
for {set i 0} {$i < 3} {incr i} {
  set west [um [[[lindex $quads $i] getBBox] xMax]]
  set east [um [[[lindex $quads [expr {$i + 1}]] getBBox] xMin]]
  set narrowest [expr {min($narrowest, $east - $west)}]
}

# Find the partition's supply stripes, the TopMetal1 boxes that run its full height, by net
set quad_height [um [[[lindex $quads 0] getBBox] getDY]]
set stripe_top [um [[[lindex $quads 0] getBBox] yMax]]
set stripes {}
foreach mterm [[[lindex $quads 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [um [expr {[$box yMax] - [$box yMin]}]] > $quad_height / 2} {
        dict lappend stripes [$mterm getName] [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      }
    }
  }
}
if {![dict exists $stripes VDD] || ![dict exists $stripes VSS]} {
  error "the partition has no full-height supply stripes on TopMetal1"
}
set vdd_stripes [lsort -real [dict get $stripes VDD]]
set stripe_pitch [expr {[lindex $vdd_stripes 1] - [lindex $vdd_stripes 0]}]

# The top's TopMetal1 straps continue the partitions' stripes north of them, so they take the stripes' pitch, and
# each partition must sit a whole number of pitches from the first
set first_vdd [expr {[um [[[lindex $quads 0] getBBox] xMin]] + [lindex $vdd_stripes 0]}]
foreach quad $quads {
  if {[$quad getOrient] ne "R0"} {
    error "partition [$quad getName] is turned [$quad getOrient], so its stripes would miss the straps"
  }
  set steps [expr {([um [[$quad getBBox] xMin]] + [lindex $vdd_stripes 0] - $first_vdd) / $stripe_pitch}]
  if {abs($steps - round($steps)) > 1e-4} {
    error [format "partition %s lies %.4f stripe pitches from the first" [$quad getName] $steps]
  }
}

# Size the TopMetal1 straps to at most their share of the layer. The pair's spacing puts each VSS strap in line
# with a VSS stripe. pdngen drops a strap whose edge comes nearer a partition than half its width plus the
# spacing, so a channel must hold three strap widths besides the gaps.
set strap_pitch $stripe_pitch
set strap_width [expr {floor(100 * min(($narrowest - $strap_spacing - 2 * $strap_clearance) / 3, \
  $strap_share * $strap_pitch)) / 100}]
set pair_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_offset [expr {fmod($first_vdd - $core_x, $strap_pitch)}]
puts [format "TopMetal1 straps %.2f um every %.2f um per rail, %.1f%% of the layer per rail, in line with the stripes" \
  $strap_width $strap_pitch [expr {100 * $strap_width / $strap_pitch}]]

# Remove the row pieces that no strap of either rail crosses, such as a short end beside a macro row's halo, since
# their rails would be cut off from the grid
set removed 0
foreach row [$block getRows] {
  set west [um [[$row getBBox] xMin]]
  set east [um [[$row getBBox] xMax]]
  set crossed 1
  foreach first [list $first_vdd [expr {$first_vdd + $strap_pitch / 2}]] {
    set centre [expr {$first + ceil(($west + $strap_width / 2 - $first) / $strap_pitch) * $strap_pitch}]
    if {$centre > $east - $strap_width / 2} {
      set crossed 0
    }
  }
  if {!$crossed} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Row pieces that no strap pair crosses, removed: $removed"

# Core grid: rails, TopMetal1 straps south, TopMetal2 straps east and west, offsets from the core's corner
define_pdn_grid -name top -starts_with POWER
add_pdn_stripe -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing $pair_spacing -extend_to_boundary

# Give each channel a VDD strap east of the VSS strap that stands in line with the stripes, so that both rails
# reach the corridor. pdngen drops a strap here that comes within about 3 um of the VSS strap or the partition,
# where the via stacks to the rails leave no room, which sets its width.
set channel_gap 3.3
for {set i 0} {$i < 3} {incr i} {
  set west [um [[[lindex $quads $i] getBBox] xMax]]
  set east [um [[[lindex $quads [expr {$i + 1}]] getBBox] xMin]]
  set vss [expr {$first_vdd + $strap_pitch / 2 + ceil(($west - $first_vdd - $strap_pitch / 2) / $strap_pitch) * $strap_pitch}]
  set room [expr {$east - $vss - $strap_width / 2}]
  set width [expr {floor(100 * ($room - 2 * $channel_gap)) / 100}]
  if {$vss >= $east || $width < 1.64} {
    error [format "channel %.2f to %.2f um has no room for a VDD strap beside the VSS strap at %.2f um" $west $east $vss]
  }
  set x [expr {$vss + $strap_width / 2 + $channel_gap + $width / 2}]
  puts [format "Channel %.2f to %.2f um: VSS strap at %.2f um, VDD strap %.2f um wide at %.2f um" $west $east $vss $width $x]
  add_pdn_stripe -layer TopMetal1 -width $width -pitch $strap_pitch -offset [expr {$x - $core_x}] \
    -number_of_straps 1 -nets VDD -extend_to_boundary
}

# Spread the current over the bank rows and strips
lassign [band crossbar_strip] low
lassign [band north_margin] high
add_pdn_stripe -layer TopMetal2 -width $spread_width -pitch $spread_pitch \
  -offset [expr {$low - $core_y + $spread_pitch / 4}] -number_of_straps [expr {int(($high - $low) / $spread_pitch)}]

# Feed the corridor's rails
set pair [expr {$spread_width + $spread_gap}]
lassign [band corridor] low high
add_pdn_stripe -layer TopMetal2 -width $spread_width -pitch $spread_pitch -spacing $spread_gap \
  -offset [expr {($low + $high - $pair) / 2 - $core_y}] -number_of_straps 1

# Make the taps along the north edge. pdngen places the first strap's centre at the offset but fits the set from
# the offset up, so the VDD strap starts a micron above the core.
lassign [band north_margin] low high
add_pdn_stripe -layer TopMetal2 -width $tap_width -pitch [expr {2 * ($tap_width + $spread_gap)}] -spacing $spread_gap \
  -offset [expr {$low - $core_y + $tap_width / 2 + 1.0}] -number_of_straps 1 -allow_out_of_core

add_pdn_connect -layers {Metal1 TopMetal1}
add_pdn_connect -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 supply pins, the first over the short VDD! pins at the pin edge
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R0} -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Keep supply vias out of the corridor's centre crossing, the span of the two middle ports. The straps of the
# channel between the middle partitions still reach the corridor's top four rows, whose rails pdngen can't
# otherwise join to the grid.
lassign [band corridor] low high
set west [um [[[$block findBTerm {rx_tdata[63]}] getBBox] xMin]]
set east [um [[[$block findBTerm {tx_tready[8]}] getBBox] xMax]]
set channel_west [um [[[lindex $quads 1] getBBox] xMax]]
set channel_east [um [[[lindex $quads 2] getBBox] xMin]]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set keep_outs {}
foreach {from to top} [list $west $channel_west $high $channel_west $channel_east [expr {$high - 4 * $row_height}] \
    $channel_east $east $high] {
  lappend keep_outs [odb::dbObstruction_create $block $top_metal1 [dbu $from] [dbu $low] [dbu $to] [dbu $top]]
}
puts [format "Corridor centre crossing %.2f to %.2f um kept free of supply vias" $west $east]

# Keep the top's TopMetal1 straps off the partitions, whatever their abstract leaves open
foreach quad $quads {
  set box [$quad getBBox]
  lappend keep_outs [odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen -dont_add_pins
foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}

# Run each strap that stands in line with a partition's stripe down onto the stripe's end, so that the partition is
# fed at its north edge and nowhere else. The straps end short of the keep-out, and the overlap lies on the pin.
set overlap [dbu 1.0]
set joined 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set centres {}
  foreach quad $quads {
    foreach centre [dict get $stripes $name] {
      lappend centres [dbu [expr {[um [[$quad getBBox] xMin]] + $centre}]]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set gap [expr {[$sbox yMin] - [dbu $stripe_top]}]
      if {$gap < 0 || $gap > [dbu 50] || [lsearch -exact $centres $centre] < 0} {
        continue
      }
      odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [expr {[dbu $stripe_top] - $overlap}] \
        [$sbox xMax] [$sbox yMin] STRIPE
      incr joined
    }
  }
}
set expected [expr {[llength $quads] * ([llength [dict get $stripes VDD]] + [llength [dict get $stripes VSS]])}]
puts "Partition stripes joined to the straps: $joined of $expected"
if {$joined != $expected} {
  error "only $joined of $expected partition stripes meet a strap"
}

# Put six taps per rail on the north straps, which are the supply pins of the top
lassign [band north_margin] low
set layer [[ord::get_db_tech] findLayer TopMetal2]
set sources {}
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set strap {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [um [$sbox yMax]] > $low} {
        set strap $sbox
      }
    }
  }
  if {$strap eq ""} {
    error "no tap strap for $name"
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  set y [um [expr {([$strap yMin] + [$strap yMax]) / 2}]]
  for {set i 0} {$i < $taps_per_rail} {incr i} {
    set x [expr {round(100 * ($i + 0.5) * $die_width / $taps_per_rail) / 100.0}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [dbu [expr {$x - $tap_length / 2}]] [$strap yMin] \
      [dbu [expr {$x + $tap_length / 2}]] [$strap yMax]
    $pin setPlacementStatus FIRM
    lappend sources [format {["TopMetal2", %.2f, %.2f]} $x $y]
  }
  puts "power.sources $name"
  puts "  [join [lrange $sources end-[expr {$taps_per_rail - 1}] end] {, }]"
}

# Check that every supply pin, partitions' and SRAMs' included, is on one piece of its net
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/4_grid.odb
write_def $results/4_grid.def
