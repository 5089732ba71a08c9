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
set middle_width 0.0
set middle_height 0.0
foreach entry $middle_macros {
  set master [[row_macro $entry] getMaster]
  set middle_width [expr {$middle_width + [um [$master getWidth]]}]
  set middle_height [expr {max($middle_height, [um [$master getHeight]])}]
}

# Sum the logic, with the flops that scan will swap at their scan twins' size
source [file dirname [info script]]/scan.tcl
set logic_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  if {[dict exists $scan_twins [$master getName]] && [clock_port [$inst findITerm CLK]] in $scan_clocks} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr logic_cells
}

# Derive the width from the partition row, allowing one site for each macro's shift onto the tracks
set partition_row [expr {4 * $quad_width + 3 * $channel_width}]
set die_width [snap [expr {$partition_row + 2 * $edge_margin + 4 * $site_width}] $site_width]

# Check that the bank groups leave the middle room for the link and descriptor memories
set group_width [expr {4 * $bank_height + 2 * $bank_column + $channel_column}]
set middle [expr {$partition_row - 2 * $group_width}]
if {$middle < $middle_width + 2 * $macro_halo} {
  error [format "the middle's %.2f um can't hold the link and descriptor memories (%.2f um)" $middle $middle_width]
}

# Size the logic band for the standing banks, their halo and the rows under them
set logic_band [snap [expr {$bank_width + $macro_halo + $under_banks}] $row_height]

# Stack the bands on whole rows
set heights [list [snap $corridor_height $row_height] [snap $quad_height $row_height] $logic_band]
set low 0.0
foreach name $band_names height $heights {
  odb::dbDoubleProperty_create $block band.$name.low $low
  set low [expr {$low + $height}]
  odb::dbDoubleProperty_create $block band.$name.high $low
}
set die_height $low

# Record the synthesized logic, flops at scan size, for the floorplan check
odb::dbDoubleProperty_create $block logic.logic_band $logic_area

# Report the derivation
puts "Floorplan derivation"
puts [format "  partition %.2f x %.2f um, channels %.1f um, margins %.1f um, partition row %.2f um" \
  $quad_width $quad_height $channel_width $edge_margin $partition_row]
puts [format "  bank groups %.2f um wide, four banks of %.2f um standing, columns %.1f and %.1f um" \
  $group_width $bank_height $bank_column $channel_column]
puts [format "  middle %.2f um wide, %s %.2f um wide and %.2f um high" $middle $middle_macros $middle_width $middle_height]
puts [format "  top logic %d cells, %.0f um2 at scan size" $logic_cells $logic_area]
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
