# Enable timing of the clock gates

source flow/common/kit.tcl
set start [clock seconds]
set mode $::env(SIGNOFF_MODE)
set corner $::env(GATING_CORNER)
set out $::env(GATING_OUT)
set problems {}
file mkdir $out

# End the session, failing on every problem found so far
proc finish {} {
  if {[llength $::problems]} {
    foreach problem [lrange $::problems 0 19] {
      puts "gate_timing: FAIL $::name: $problem"
    }
    if {[llength $::problems] > 20} {
      puts "gate_timing: FAIL $::name: [expr {[llength $::problems] - 20}] more problems in ${::name}_gates.tsv"
    }
    exit 1
  }
  puts "gate_timing: PASS $::name"
  exit 0
}

# Check the inputs
set name "$mode $corner"
set views {}
foreach macro $::env(GATING_MACROS) {
  lappend views [macro_view $macro lib $corner]
}
if {[info exists ::env(GATING_LIBS)]} {
  lappend views {*}$::env(GATING_LIBS)
}
foreach file [list $::env(GATING_DB) $::env(GATING_SPEF) $::env(GATING_SDC) {*}$views] {
  if {![file readable $file]} {
    lappend problems "cannot read $file"
  }
}
if {[llength $problems]} {
  finish
}

# Read the views of this corner and the routed database
read_liberty [cell_lib $corner]
foreach view $views {
  read_liberty $view
}
read_db $::env(GATING_DB)
set level [[ord::get_db_block] getName]
set name "${level}_${mode}_$corner"
puts "gate_timing: $level in $mode mode at the $corner corner"

# Read the parasitics, then the mode's constraints with the tree built, then the parasitics again, as flat timing
# does
read_spef $::env(GATING_SPEF)
set clock_tree_built 1
read_sdc $::env(GATING_SDC)
read_spef $::env(GATING_SPEF)
set_propagated_clock [all_clocks]

# Find the clock gates by their library cells
set gates [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *]
if {![llength $gates]} {
  lappend problems "no clock gate in $level"
  finish
}
puts "gate_timing: [llength $gates] clock gates"

# Give a pin's constant value from case analysis, or X
proc constant_value {pin} {
  with_output_to_variable text {report_constant $pin}
  if {![regexp -line {^\S+\s+([01X])\s*$} [string trim $text] - value]} {
    error "no constant value of [get_full_name $pin] in: $text"
  }
  return $value
}

# Give the worst path's slack and clock at a pin, or dashes where no path ends there
proc check_at {pin side} {
  set paths [find_timing_paths -to $pin -path_delay $side]
  if {![llength $paths]} {
    return [list - -]
  }
  set path [lindex $paths 0]
  set clock [get_property $path endpoint_clock]
  return [list [get_property $path slack] [expr {$clock eq "" ? "-" : [get_name $clock]}]]
}

# Time the setup and hold checks of every input of every gate but its clock. An input that case analysis holds at
# a constant has nothing to time, but every gate must have at least one input that switches.
set table [open $out/${name}_gates.tsv w]
puts $table [join {gate pin clock state setup_ns hold_ns} \t]
set counts [dict create timed 0 constant 0 untimed 0]
set worst [dict create setup {} hold {}]
foreach gate $gates {
  set switching 0
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      if {![llength [get_property $pin clocks]]} {
        lappend problems "[get_full_name $pin] has no clock"
      }
      continue
    }
    set value [constant_value $pin]
    lassign [check_at $pin max] setup clock
    lassign [check_at $pin min] hold hold_clock
    if {$clock eq "-"} {
      set clock $hold_clock
    }
    if {$value ne "X"} {
      set state "constant $value"
      dict incr counts constant
    } elseif {$setup eq "-" || $hold eq "-"} {
      set state untimed
      dict incr counts untimed
      lappend problems "[get_full_name $pin] has [expr {$setup eq "-" ? "no setup" : "no hold"}] check"
    } else {
      set state timed
      dict incr counts timed
      incr switching
      foreach check {setup hold} slack [list $setup $hold] {
        set current [dict get $worst $check]
        if {![llength $current] || $slack < [lindex $current 0]} {
          dict set worst $check [list $slack [get_full_name $pin] $clock]
        }
        if {$slack < 0} {
          lappend problems [format "%s %s slack %.3f ns" [get_full_name $pin] $check $slack]
        }
      }
    }
    set row [list [get_full_name $gate] [get_name $pin] $clock $state]
    foreach slack [list $setup $hold] {
      lappend row [expr {$slack eq "-" ? "-" : [format %.3f $slack]}]
    }
    puts $table [join $row \t]
  }
  if {!$switching} {
    lappend problems "[get_full_name $gate] has no timed input that switches"
  }
}
close $table

# Print the mode's and corner's lines
set summary [open $out/${name}_summary.txt w]
puts $summary "gates [llength $gates]"
dict for {state count} $counts {
  puts $summary "inputs_$state $count"
}
foreach check {setup hold} {
  set current [dict get $worst $check]
  if {[llength $current]} {
    lassign $current slack pin clock
    puts $summary [format "worst_%s_ns %.3f %s %s" $check $slack $pin $clock]
    puts [format "gate_timing: %-8s %-4s worst %-5s slack %7.3f ns at %s (%s)" $mode $corner $check $slack $pin $clock]
  }
}
puts $summary "runtime_s [expr {[clock seconds] - $start}]"
close $summary
puts [format "gate_timing: %-8s %-4s %s: %d gates, %d inputs timed, %d held constant, %d untimed, %d s" $mode $corner \
  $level [llength $gates] [dict get $counts timed] [dict get $counts constant] [dict get $counts untimed] \
  [expr {[clock seconds] - $start}]]
finish
