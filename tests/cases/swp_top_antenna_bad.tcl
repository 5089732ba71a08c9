# swp_top routed, before the ECO's bridges, without its partition pin diodes
source flow/swp_top/settings.tcl
read_db $results/9_route.odb
set block [ord::get_db_block]

# Remove the diodes beside the partition pins, leaving their wires in place
set removed 0
foreach inst [$block getInsts] {
  if {[string match partition_*diode_* [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "antenna_bad: $removed partition pin diodes removed"
write_db $results/antenna_bad.odb
