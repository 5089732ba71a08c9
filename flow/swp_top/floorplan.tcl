# swp_top floorplan
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/strips.tcl

# Read the kit, the macros and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $srams {
  read_lef [macro_view $master lef]
}
read_lef $quad_lef
read_liberty [cell_lib slow]
read_verilog $netlist
link_design swp_top
set block [ord::get_db_block]

# Measure the parts
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [master_size $quad_master] quad_width quad_height

proc row_size {entries} {
  set width 0.0
  set height 0.0
  foreach entry $entries {
    set master [[row_macro $entry] getMaster]
    set width [expr {$width + [um [$master getWidth]]}]
    set height [expr {max($height, [um [$master getHeight]])}]
  }
  return [list $width $height]
}
lassign [row_size $row_a_macros] row_a_macro_width row_a_height
lassign [row_size $row_b_macros] row_b_macro_width row_b_height

# Sum the logic of each strip, with the flops that scan will swap at their scan twins' size
source [file dirname [info script]]/scan.tcl
set bank_prefixes [bank_strip_prefixes]
set bist_gates [bank_bist_gates]
set crossbar_area 0.0
set bank_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  if {[dict exists $scan_twins [$master getName]] && [clock_port [$inst findITerm CLK]] in $scan_clocks} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[in_units [$inst getName] $bank_prefixes] || [dict exists $bist_gates [$inst getName]]} {
    set bank_area [expr {$bank_area + $area}]
  } else {
    set crossbar_area [expr {$crossbar_area + $area}]
  }
  incr logic_cells
}

# Derive the width from the partition row
set partition_row [expr {4 * $quad_width + 3 * $channel_width}]
# Allow one site for each macro's shift onto the tracks
set die_width [snap [expr {$partition_row + 2 * $edge_margin + 4 * $site_width}] $site_width]
foreach name {a b} entries [list $row_a_macros $row_b_macros] width [list $row_a_macro_width $row_b_macro_width] {
  set row_width [expr {$width + ([llength $entries] - 1) * $macro_gap}]
  if {$row_width > $partition_row} {
    error "macro row $name ($row_width um with its gaps) is wider than the partition row ($partition_row um)"
  }
}

# Size each strip over the full width: the bank strip for its cells, the crossbar strip for its wires
set crossbar_strip [snap [expr {max($crossbar_strip_min, $crossbar_area / $crossbar_utilization / $die_width)}] $row_height]
set bank_strip [snap [expr {max($bank_strip_min, $bank_area / $logic_utilization / $die_width)}] $row_height]

# Under an area limit, give the crossbar strip the whole rows that the other bands leave
if {[info exists die_area_limit]} {
  set others [expr {[snap $corridor_height $row_height] + [snap $quad_height $row_height] + [snap $row_a_height $row_height] \
    + $bank_strip + [snap $row_b_height $row_height] + $north_margin}]
  set crossbar_strip [expr {floor(($die_area_limit / $die_width - $others) / $row_height + 1e-9) * $row_height}]
}

# Within an area bound, cut the crossbar strip to the whole rows that the other bands leave, where its wires would
# take more
if {[info exists die_area_bound]} {
  set others [expr {[snap $corridor_height $row_height] + [snap $quad_height $row_height] + [snap $row_a_height $row_height] \
    + $bank_strip + [snap $row_b_height $row_height] + $north_margin}]
  set rows_left [expr {floor(($die_area_bound / $die_width - $others) / $row_height + 1e-9) * $row_height}]
  if {$rows_left < $crossbar_strip} {
    puts [format "Floorplan: the crossbar strip is cut from %.2f to %.2f um to keep the die within %.0f um2" \
      $crossbar_strip $rows_left $die_area_bound]
    set crossbar_strip $rows_left
  }
}

# Stack the bands on whole rows
set heights [list \
  [snap $corridor_height $row_height] \
  [snap $quad_height $row_height] \
  $crossbar_strip \
  [snap $row_a_height $row_height] \
  $bank_strip \
  [snap $row_b_height $row_height] \
  $north_margin]
set low 0.0
foreach name $band_names height $heights {
  odb::dbDoubleProperty_create $block band.$name.low $low
  set low [expr {$low + $height}]
  odb::dbDoubleProperty_create $block band.$name.high $low
}
set die_height $low

# Record each strip's synthesized logic, flops at scan size, for the floorplan check
odb::dbDoubleProperty_create $block logic.crossbar_strip $crossbar_area
odb::dbDoubleProperty_create $block logic.bank_strip $bank_area

# Report the derivation
puts "Floorplan derivation"
puts [format "  partition %.2f x %.2f um, channels %.1f um, margins %.1f um, partition row %.2f um" \
  $quad_width $quad_height $channel_width $edge_margin $partition_row]
puts [format "  row A %s: %.2f um of macros, %.2f um high" $row_a_macros $row_a_macro_width $row_a_height]
puts [format "  row B %s: %.2f um of macros, %.2f um high" $row_b_macros $row_b_macro_width $row_b_height]
puts [format "  top logic %d cells, %.0f um2" $logic_cells [expr {$crossbar_area + $bank_area}]]
puts [format "  crossbar strip logic %.0f um2, %.1f um over the die at %.0f%%, %.1f um at %.0f%% for its wires" \
  $crossbar_area [expr {$crossbar_area / $logic_utilization / $die_width}] [expr {100 * $logic_utilization}] \
  [expr {$crossbar_area / $crossbar_utilization / $die_width}] [expr {100 * $crossbar_utilization}]]
puts [format "  bank strip logic %.0f um2 (%s and %d BIST gates), %.0f um2 at %.0f%%, %.1f um over the die" \
  $bank_area [join [lmap prefix $bank_prefixes {string trimright $prefix /}] {, }] [dict size $bist_gates] \
  [expr {$bank_area / $logic_utilization}] [expr {100 * $logic_utilization}] \
  [expr {$bank_area / $logic_utilization / $die_width}]]
if {[info exists die_area_limit]} {
  puts [format "  die area limit %.0f um2, crossbar strip on the rows left" $die_area_limit]
}
foreach name $band_names {
  lassign [band $name] low high
  puts [format "  %-15s %8.2f to %8.2f um (%.2f)" $name $low $high [expr {$high - $low}]]
}
puts [format "  die %.2f x %.2f um, %.3f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

# Make the die, with rows from one row above the south edge up to the north margin
lassign [band north_margin] core_top
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width $core_top]

# Make the tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset $top_metal1_offset -x_pitch $top_metal1_pitch \
  -y_offset $top_metal1_offset -y_pitch $top_metal1_pitch
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $results/1_floorplan.odb
