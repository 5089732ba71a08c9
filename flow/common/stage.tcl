# Shared set-up of a layout stage

source flow/common/kit.tcl
source $::env(DESIGN_CONFIG)
set build $::env(BUILD_DIR)
file mkdir $build
set_thread_count $::env(THREADS)

# Options that a hook may add to the repairs behind the clock tree
set repair_timing_options {}

# Run a hook of the place-and-route tool, if it has one for this point
proc run_hook {name} {
    set path $::env(PNR_HOOKS)/$name.tcl
    if {[file exists $path]} {
        puts "stage: hook $name"
        uplevel #0 [list source $path]
    }
}

# Read one corner, the slow one unless the stage names another, macros last
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}
proc read_timing_views {} {
    read_liberty [cell_lib $::corner]
    foreach macro $::macros {
        read_liberty [macro_view $macro lib $::corner]
    }
}

# Read the constraints of the flow's mode and the wire values
proc read_constraints {} {
    read_sdc $::env(SDC)
    source $::platform_dir/setRC.tcl
    run_hook after_constraints
}

proc open_stage {name} {
    puts "stage: reading $name"
    read_timing_views
    read_db $::build/$name.odb
    read_constraints
}

proc save_stage {name} {
    puts "stage: writing $name"
    write_db $::build/$name.odb
}

# Find the one instance of a macro by its master
proc instance_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "stage: expected one instance of $master_name, found [llength $found]"
    }
    return [lindex $found 0]
}

# Write a DEF for pictures and early sign-off
proc save_def {name} {
    write_def $::build/$name.def
}

# Read several corners side by side, for the stages that repair them together
set stage_start [clock seconds]
proc read_corner_views {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [cell_lib $corner]
        foreach macro $::macros {
            read_liberty -corner $corner [macro_view $macro lib $corner]
        }
    }
}

proc open_stage_corners {name corners} {
    puts "stage: reading $name at [join $corners {, }]"
    read_corner_views $corners
    read_db $::build/$name.odb
    read_constraints
    spread_corner_rc $corners
}

# Set each corner's wire values for estimates, the platform's with the capacitance spread as sign-off reads it
proc spread_corner_rc {corners} {
    set file [open $::platform_dir/setRC.tcl]
    set lines [split [read $file] \n]
    close $file
    foreach corner $corners {
        set scale [dict get $::rc_spread $corner]
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line - command options]} {
                continue
            }
            if {[regexp -- {-capacitance\s+(\S+)} $options - capacitance]} {
                regsub -- {-capacitance\s+\S+} $options "-capacitance [expr {$capacitance * $scale}]" options
            }
            $command {*}$options -corner $corner
        }
    }
}

# Read an extraction for each corner, its capacitance spread as sign-off reads it
proc read_corner_spef {spef corners} {
    set file [open $spef]
    set text [read $file]
    close $file
    foreach corner $corners {
        set scale [dict get $::rc_spread $corner]
        if {![regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $text - unit name]} {
            error "stage: $spef has no *C_UNIT"
        }
        set copy [file rootname $spef]_$corner.spef
        set file [open $copy w]
        puts -nonewline $file [regsub {\*C_UNIT\s+\S+\s+\S+} $text "*C_UNIT [expr {$unit * $scale}] $name"]
        close $file
        read_spef -corner $corner $copy
    }
}

# Report a stage: slack of each corner, limits, area and run time
proc report_stage {name corners} {
    set summary [open $::build/${name}_summary.txt w]
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            puts $summary [format "%s_wns_%s_ns %.3f" $check $corner [worst_slack -$delay -corner $corner]]
            puts $summary [format "%s_tns_%s_ns %.3f" $check $corner [total_negative_slack -$delay -corner $corner]]
            report_checks -path_delay $delay -corner $corner -group_path_count 10 -fields {slew capacitance fanout} \
                -digits 3 > $::build/${name}_${check}_$corner.rpt
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/${name}_electrical.rpt
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $summary [format "cells %d" $cells]
    puts $summary [format "cell_area_um2 %.0f" $cell_area]
    puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
    puts $summary [format "runtime_s %d" [expr {[clock seconds] - $::stage_start}]]
    close $summary
    puts "stage: $name summary"
    puts [read [set file [open $::build/${name}_summary.txt]]][close $file]
}
