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
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $link_master] link_width link_height
lassign [master_size $desc_master] desc_width desc_height

set logic_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} {
    set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr logic_cells
  }
}

# Derive the width from the partition row
set partition_row [expr {4 * $quad_width + 3 * $channel_width}]
# Allow one site for each macro's shift onto the tracks
set die_width [snap [expr {$partition_row + 2 * $edge_margin + 4 * $site_width}] $site_width]
set row_a_width [expr {4 * $bank_width + $link_width + 4 * $macro_gap}]
set row_b_width [expr {4 * $bank_width + 3 * $macro_gap}]
if {$row_a_width > $partition_row || $row_b_width > $partition_row} {
  error "a macro row ($row_a_width, $row_b_width um) is wider than the partition row ($partition_row um)"
}

# Size the strips for the top logic at its utilization, the descriptor macro and its gap taking room in them
set logic_need [expr {$logic_area / $logic_utilization}]
set strip_height [expr {($logic_need + $desc_width * ($desc_height + $interface_gap)) / $die_width}]
set bank_strip_min [expr {$desc_height + $interface_gap + $row_clearance}]
set surplus [expr {max(0.0, $strip_height - $bank_strip_min - $crossbar_strip_min)}]
set crossbar_strip [snap [expr {$crossbar_strip_min + $surplus / 2}] $row_height]
set bank_strip [snap [expr {$bank_strip_min + $surplus / 2}] $row_height]

# Stack the bands on whole rows
set heights [list \
  [snap $corridor_height $row_height] \
  [snap $quad_height $row_height] \
  $crossbar_strip \
  [snap [expr {max($bank_height, $link_height)}] $row_height] \
  $bank_strip \
  [snap $bank_height $row_height] \
  $north_margin]
set low 0.0
foreach name $band_names height $heights {
  odb::dbDoubleProperty_create $block band.$name.low $low
  set low [expr {$low + $height}]
  odb::dbDoubleProperty_create $block band.$name.high $low
}
set die_height $low

# Report the derivation
puts "Floorplan derivation"
puts [format "  partition %.2f x %.2f um, channels %.1f um, margins %.1f um" $quad_width $quad_height $channel_width $edge_margin]
puts [format "  row A %.2f um, row B %.2f um, partition row %.2f um" $row_a_width $row_b_width $partition_row]
puts [format "  top logic %d cells, %.0f um2, %.0f um2 at %.0f%%" $logic_cells $logic_area $logic_need [expr {100 * $logic_utilization}]]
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
