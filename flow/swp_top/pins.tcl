# swp_top pin placement
source [file dirname [info script]]/settings.tcl
read_db $results/1_floorplan.odb
set block [ord::get_db_block]
set die_width [um [[$block getDieArea] xMax]]

# List the stream pins in the MAC block's order, port 0 westmost
set stream_pins {}
for {set port 0} {$port < 16} {incr port} {
  foreach side {rx tx} {
    for {set bit 7} {$bit >= 0} {incr bit -1} {
      lappend stream_pins "${side}_tdata\[[expr {8 * $port + $bit}]\]"
    }
    foreach name {tvalid tlast tuser tready} {
      lappend stream_pins "${side}_${name}\[$port\]"
    }
  }
}

# Spread them evenly over the partition row on whole tracks
set span [expr {$die_width - 2 * $edge_margin}]
set pitch [expr {floor($span / [llength $stream_pins] / $track_pitch_x) * $track_pitch_x}]
set first [snap [expr {($die_width - $pitch * ([llength $stream_pins] - 1)) / 2}] $track_pitch_x]
set index 0
foreach name $stream_pins {
  if {[$block findBTerm $name] eq "NULL"} {
    error "stream port $name is missing"
  }
  place_pin -pin_name $name -layer $stream_pin_layer -force_to_die_boundary \
    -location [list [expr {$first + $index * $pitch}] 0]
  incr index
}
puts [format "Placed %d stream pins on the south edge, %.2f um apart" $index $pitch]

# Sort the other ports into the west groups
set scan_ports {}
set control_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $stream_pins $name] >= 0} {
    continue
  }
  if {[string match scan_* $name]} {
    lappend scan_ports $name
  } elseif {[regexp {^(clk|rst_n|reg_.*|tck|trst_n|tms|tdi|tdo)$} $name]} {
    lappend control_ports $name
  } else {
    error "port $name belongs to no edge"
  }
}

# Put them beside the crossbar strip, where their logic sits and where wires can leave the edge: control,
# register port and TAP from its north end down, then scan, which may reach down beside the partitions
lassign [band crossbar_strip] - strip_high
set control_low [expr {$strip_high - $west_pin_slot * [llength $control_ports]}]
set scan_low [expr {$control_low - $west_pin_slot * [llength $scan_ports]}]
set_io_pin_constraint -pin_names $control_ports -region left:$control_low-$strip_high
set_io_pin_constraint -pin_names $scan_ports -region left:$scan_low-$control_low

place_pins -hor_layers $west_pin_layer -ver_layers $stream_pin_layer -min_distance $west_pin_spacing

write_db $results/2_pins.odb
