# swp_top floorplan
source [file dirname [info script]]/settings.tcl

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
  set area 0.0
  foreach entry $entries {
    set master [[row_macro $entry] getMaster]
    set width [expr {$width + [um [$master getWidth]]}]
    set height [expr {max($height, [um [$master getHeight]])}]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [list $width $height $area]
}
lassign [row_size $row_a_macros] row_a_macro_width row_a_height
lassign [row_size $manager_macros] manager_macro_width manager_height manager_macro_area
lassign [row_size $row_b_macros] row_b_macro_width row_b_height
set row_a_height [expr {max($row_a_height, $manager_height)}]

# Sum the logic of each region, with the flops that scan will swap at their scan twins' size
source [file dirname [info script]]/scan.tcl
set crossbar_area 0.0
set bank_area 0.0
set manager_area 0.0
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
  if {[in_units [$inst getName] $manager_units]} {
    set manager_area [expr {$manager_area + $area}]
  } elseif {[in_units [$inst getName] $bank_strip_units]} {
    set bank_area [expr {$bank_area + $area}]
  } else {
    set crossbar_area [expr {$crossbar_area + $area}]
  }
  incr logic_cells
}

# Derive the width from the partition row, allowing one site for each macro's shift onto the tracks
set partition_row [expr {4 * $quad_width + 3 * $channel_width}]
set die_width [snap [expr {$partition_row + 2 * $edge_margin + 4 * $site_width}] $site_width]
set row_b_width [expr {$row_b_macro_width + ([llength $row_b_macros] - 1) * $macro_gap}]
if {$row_b_width > $partition_row} {
  error "macro row B ($row_b_width um with its gaps) is wider than the partition row ($partition_row um)"
}

# The manager's block takes the partition row east of row A's banks and a gap, over the crossbar strip and row A.
# Its height sets the crossbar strip's: the manager's logic at 60% and its macros with their halos.
set block_width [expr {$partition_row - $row_a_macro_width - [llength $row_a_macros] * $macro_gap}]
if {$block_width < $manager_macro_width + 3 * $macro_halo} {
  error "the manager's block ($block_width um) can't hold its macros ($manager_macro_width um)"
}
set block_area [expr {$manager_area / $logic_utilization + $manager_macro_area + $manager_macro_width * $macro_halo}]
set row_a_band [snap $row_a_height $row_height]
set crossbar_strip [snap [expr {$block_area / $block_width - $row_a_band}] $row_height]

# Size the bank strip for its logic across the die, with a halo along each row
set bank_strip [snap [expr {max($bank_strip_min, $bank_area / $logic_utilization / $die_width + 2 * $macro_halo)}] $row_height]

# Stack the bands on whole rows
set heights [list [snap $corridor_height $row_height] [snap $quad_height $row_height] $crossbar_strip $row_a_band \
  $bank_strip [snap $row_b_height $row_height]]
set low 0.0
foreach name $band_names height $heights {
  odb::dbDoubleProperty_create $block band.$name.low $low
  set low [expr {$low + $height}]
  odb::dbDoubleProperty_create $block band.$name.high $low
}
set die_height $low
odb::dbDoubleProperty_create $block manager.width $block_width

# Record each region's synthesized logic, flops at scan size, for the floorplan check
odb::dbDoubleProperty_create $block logic.crossbar_strip $crossbar_area
odb::dbDoubleProperty_create $block logic.bank_strip $bank_area
odb::dbDoubleProperty_create $block logic.manager $manager_area

# Report the derivation
puts "Floorplan derivation"
puts [format "  partition %.2f x %.2f um, channels %.1f um, margins %.1f um, partition row %.2f um" \
  $quad_width $quad_height $channel_width $edge_margin $partition_row]
puts [format "  row A %s: %.2f um of macros; row B %s: %.2f um of macros, %.2f um high" $row_a_macros \
  $row_a_macro_width $row_b_macros $row_b_macro_width $row_b_height]
puts [format "  top logic %d cells: crossbar %.0f um2, bank strip %.0f um2, manager %.0f um2" $logic_cells \
  $crossbar_area $bank_area $manager_area]
puts [format "  manager block %.2f um wide, %.0f um2 with %s, %.2f um high" $block_width $block_area \
  $manager_macros [expr {$block_area / $block_width}]]
foreach name $band_names {
  lassign [band $name] low high
  puts [format "  %-15s %8.2f to %8.2f um (%.2f)" $name $low $high [expr {$high - $low}]]
}
puts [format "  die %.2f x %.2f um, %.3f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

# Make the die, with rows from one row above the south edge up to the north edge
set core_top $die_height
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
