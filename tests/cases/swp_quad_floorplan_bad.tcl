# Damaged swp_quad placement
source flow/common/kit.tcl
source flow/swp_quad/config.tcl
read_db $::env(BUILD_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
puts "damage: copy of $::env(BUILD_DIR)/3_place.odb"

# Move the last stream pin to the north edge
place_pin -pin_name {tx_tready[3]} -layer $pin_layer -location [list 20 $die_height] -force_to_die_boundary
puts "damage: tx_tready\[3\] on the north edge"

# Turn the upper macro in its place, so that its pins face south
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $queue_macro} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    set x [$box xMin]
    set y [$box yMin]
    $inst setOrient R0
    set moved [$inst getBBox]
    set origin [$inst getLocation]
    $inst setLocation [expr {[lindex $origin 0] + $x - [$moved xMin]}] [expr {[lindex $origin 1] + $y - [$moved yMin]}]
    puts "damage: [$inst getName] turned to R0"
  }
}

# Cut the first chain at its hundredth flop, as the chain list gives it
set chains [open $::env(BUILD_DIR)/scan_chains.tsv]
gets $chains
while {[gets $chains line] >= 0} {
  lassign [split $line \t] chain position name
  if {$chain == 0 && $position == 99} {
    [[$block findInst $name] findITerm SCD] disconnect
    puts "damage: $name taken off its chain"
  }
}
close $chains

# Put a flip-flop into the lower macro's halo
foreach inst [$block getInsts] {
  if {[string match *sdfrbpq* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {round(($die_width / 2) * $dbu)}] [expr {round(196.0 * $dbu)}]
    puts "damage: [$inst getName] into the halo"
    break
  }
}

# Widen the outline by 60 um to the east
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(60.0 * $dbu)}] [$die yMax]]
puts "damage: outline widened by 60 um"

# Take the Metal5 straps off the logic, as a grid of rails and stripes alone would leave it
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal5" && [$sbox xMax] - [$sbox xMin] > 500 * $dbu} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "damage: $removed Metal5 straps taken off"

write_db $::env(BUILD_DIR)/check_bad.odb
