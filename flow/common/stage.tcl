# Shared set-up of a layout stage

source flow/common/kit.tcl
source $::env(DESIGN_CONFIG)
set build $::env(BUILD_DIR)
file mkdir $build
set_thread_count $::env(THREADS)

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
