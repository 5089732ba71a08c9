# Damaged swp_top placement
source flow/swp_top/settings.tcl
read_db $results/5_place.odb
set block [ord::get_db_block]

# Move the last stream pin to the north edge
set die_north [um [[$block getDieArea] yMax]]
place_pin -pin_name {tx_tready[15]} -layer Metal2 -location [list 3000 $die_north] -force_to_die_boundary

# Turn bank 2 in its place, so that its pins face north
foreach inst [instances_of $bank_master] {
  if {[regexp {bank[^0-9]*2([^0-9]|$)} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [um [$box xMin]] [um [$box yMin]]] \
      -orientation MX -exact
  }
}

# Put a flip-flop into the channel between the first two partitions
set quads [lsort [lmap quad [instances_of $quad_master] {$quad getName}]]
set channel [expr {[[[$block findInst [lindex $quads 0]] getBBox] xMax] + 4000}]
foreach inst [$block getInsts] {
  if {[string match *dfrbp* [[$inst getMaster] getName]]} {
    $inst setLocation $channel [dbu 700]
    break
  }
}

# Cut a scan chain at its first top flop
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    $scan_input disconnect
    break
  }
}

# Feed a flop's data input from a lockup latch as well
foreach inst [$block getInsts] {
  if {[string match *dllrq* [[$inst getMaster] getName]]} {
    set latch_net [[$inst findITerm Q] getNet]
    break
  }
}
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {[string match *sdfrbp* [[$inst getMaster] getName]] && $data ne "NULL"} {
    $data disconnect
    $data connect $latch_net
    break
  }
}

# Add a seventh VDD tap on the north edge, a copy of the westmost one moved east by a tenth of the die
set vdd [$block findBTerm VDD]
set west_box {}
foreach bpin [$vdd getBPins] {
  foreach box [$bpin getBoxes] {
    if {$west_box eq "" || [$box xMin] < [$west_box xMin]} {
      set west_box $box
    }
  }
}
set shift [expr {[[$block getDieArea] xMax] / 10}]
set extra_pin [odb::dbBPin_create $vdd]
odb::dbBox_create $extra_pin [$west_box getTechLayer] [expr {[$west_box xMin] + $shift}] [$west_box yMin] \
  [expr {[$west_box xMax] + $shift}] [$west_box yMax]
$extra_pin setPlacementStatus FIRM

write_db $results/floorplan_bad.odb
