# swp_quad pins: streams on the south edge, everything else on the north edge

source flow/common/stage.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Name the signal ports that match a pattern, buses in bit order
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} {
            continue
        }
        lappend found $name
    }
    return [lsort -dictionary $found]
}

# Place a row of pins on one edge, from west to east
proc place_row {names start y} {
    global pin_layer pin_pitch placed
    set x $start
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
        lappend placed $name
        set x [expr {$x + $pin_pitch}]
    }
}
set placed {}

# Each lane's 24 stream pins together in the MAC block's order, lanes 0 and 1 west of the lower macro and lanes 2
# and 3 east of it
proc lane_pins {lane} {
    global stream_lane_pins
    set names {}
    foreach base $stream_lane_pins {
        if {$base in {rx_tdata tx_tdata}} {
            for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
                lappend names "$base\[$bit\]"
            }
        } else {
            lappend names "$base\[$lane\]"
        }
    }
    return $names
}
set lower_macro [[instance_of $vl_table_macro] getBBox]
set west_gap_end [expr {double([$lower_macro xMin]) / $dbu - $macro_halo}]
set east_gap_start [expr {double([$lower_macro xMax]) / $dbu + $macro_halo}]
set west_pins [concat [lane_pins 0] [lane_pins 1]]
set east_pins [concat [lane_pins 2] [lane_pins 3]]
set row_length [expr {([llength $west_pins] - 1) * $pin_pitch}]
place_row $west_pins [expr {($west_gap_end - $row_length) / 2}] 0
place_row $east_pins [expr {($east_gap_start + $die_width - $row_length) / 2}] 0

# All other pins on the north edge, grouped in the order of the top's buses and centred
set north {}
foreach group $north_pin_groups {
    foreach pattern $group {
        foreach name [ports_matching $pattern] {
            if {$name ni $placed && $name ni $north} {
                lappend north $name
            }
        }
    }
}
set row_length [expr {([llength $north] - 1) * $pin_pitch}]
place_row $north [expr {($die_width - $row_length) / 2}] $die_height
puts "pins: [llength $west_pins] stream pins on each side of the south edge, [llength $north] on the north edge"

# Stop at a port that no group names
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: no place for [join $missing { }]"
}

save_stage 2_2_pins
