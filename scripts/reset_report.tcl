# Reset insertion of the routed partition

source flow/common/kit.tcl
set db $::env(RESET_DB)
set spef_root $::env(RESET_SPEF_ROOT)
set mode $::env(SIGNOFF_MODE)
set corners {slow fast}
set problems {}

# Check the inputs
foreach file [list $db $::env(RESET_SDC) {*}[lmap corner $corners {expr {"${spef_root}_$corner.spef"}}]] {
  if {![file readable $file]} {
    lappend problems "cannot read $file"
  }
}
if {[llength $problems]} {
  puts "reset_report: FAIL $mode: [join $problems {, }]"
  exit 1
}

# Read both corners, the routed database and its extraction
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [cell_lib $corner]
  foreach macro $::env(RESET_MACROS) {
    read_liberty -corner $corner [macro_view $macro lib $corner]
  }
}
read_db $db
read_sdc $::env(RESET_SDC)
foreach corner $corners {
  read_spef -corner $corner ${spef_root}_$corner.spef
}
set_propagated_clock [all_clocks]
puts "reset_report: $db in $mode mode"

# Report the latest clear behind rst_n at each corner, its arrival and its slack against the bound
foreach corner $corners {
  set ends [find_timing_paths -from [get_ports rst_n] -path_delay max -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    lappend problems "no path from rst_n at the $corner corner"
    continue
  }
  set end [lindex $ends 0]
  set arrival [expr {[[$end path] arrival] * 1e9}]
  set slack [expr {[$end slack] * 1e9}]
  puts [format "reset_report: %s %s insertion %.3f ns to %s, slack %.3f ns" $mode $corner $arrival \
    [get_full_name [get_property $end endpoint]] $slack]
  report_checks -from [get_ports rst_n] -path_delay max -corner $corner -fields {slew capacitance fanout} -digits 3
  if {$slack < 0} {
    lappend problems [format "slack %.3f ns at the %s corner" $slack $corner]
  }
}
if {[llength $problems]} {
  puts "reset_report: FAIL $mode: [join $problems {, }]"
  exit 1
}
puts "reset_report: PASS $mode"
