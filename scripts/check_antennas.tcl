# swp_top antenna check at the partition pins
source flow/swp_top/settings.tcl
read_db $::env(TOP_CHECK_DB)
set report $::env(TOP_CHECK_REPORT)

# Check every net, as the routing stages do
set nets [check_antennas -report_file $report]
puts "antennas: $nets nets break a rule, report in $report"

# List each partition pin whose net breaks a rule, with the layer and the ratio against its limit
set file [open $report]
set pin ""
set layer ""
set found 0
while {[gets $file line] >= 0} {
  if {[regexp {^Net: (\S+)} $line - net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line - name master]} {
    set pin [expr {$master eq $quad_master ? $name : ""}]
  } elseif {[regexp {^\s+Layer:\s+(\S+)} $line - layer]} {
  } elseif {[regexp {ratio:\s+([0-9.]+)} $line - ratio] && ![string match *Required* $line]} {
    set last $ratio
  } elseif {$pin ne "" && [regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line - required]} {
    puts "partition_pin: $net at $pin on $layer, ratio $last against $required"
    incr found
  }
}
close $file

if {$nets} {
  puts "ANTENNA CHECK FAIL: $nets nets, $found breaches at partition pins"
  exit 1
}
puts "ANTENNA CHECK PASS"
