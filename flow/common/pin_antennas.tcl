# Antenna areas behind a routed level's pins

read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]

# Sum the areas of a list of {area layer} pairs
proc area_sum {pairs} {
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + [lindex $pair 0]}]
  }
  return $sum
}

# Add up the gates and the diffusion that each pin's net reaches inside the level. A driver's output and an
# antenna diode give diffusion, every other cell pin gives gate area.
set out [open $::env(ANTENNA_OUT) w]
puts $out "pin\tdirection\tgate_area\tdiff_area\tgates\tdiodes"
set pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diff 0.0
  set gates 0
  set diodes 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set model [$mterm getDefaultAntennaModel]
    if {$model ne "NULL"} {
      set area [area_sum [$model getGateArea]]
      if {$area > 0} {
        set gate [expr {$gate + $area}]
        incr gates
      }
    }
    set area [area_sum [$mterm getDiffArea]]
    if {$area > 0} {
      set diff [expr {$diff + $area}]
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      }
    }
  }
  puts $out [format "%s\t%s\t%.4f\t%.4f\t%d\t%d" [$bterm getName] [$bterm getIoType] $gate $diff $gates $diodes]
  incr pins
}
close $out
puts "pin_antennas: $pins pins written to $::env(ANTENNA_OUT)"
