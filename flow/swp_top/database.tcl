# swp_top database helpers

# Run a hook of the place-and-route tool, if it has one for this point
proc run_hook {name} {
  set path $::env(PNR_HOOKS)/$name.tcl
  if {[file exists $path]} {
    puts "stage: hook $name"
    uplevel #0 [list source $path]
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc band {name} {
  set block [ord::get_db_block]
  set low [[odb::dbDoubleProperty_find $block band.$name.low] getValue]
  set high [[odb::dbDoubleProperty_find $block band.$name.high] getValue]
  return [list $low $high]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Find the macro that a row entry names: bankN, link or descriptors
proc row_macro {entry} {
  if {$entry eq "link"} {
    set found [instances_of $::link_master]
  } elseif {$entry eq "descriptors"} {
    set found [instances_of $::desc_master]
  } elseif {[regexp {^bank([0-9]+)$} $entry - index]} {
    set found {}
    foreach inst [instances_of $::bank_master] {
      if {[regexp "bank\[^0-9/\]*${index}(\[^0-9\]|$)" [$inst getName]]} {
        lappend found $inst
      }
    }
  } else {
    error "unknown row entry $entry"
  }
  if {[llength $found] != 1} {
    error "row entry $entry matches [llength $found] macros"
  }
  return [lindex $found 0]
}
