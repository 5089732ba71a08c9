# swp_quad views for the top: LEF abstract and the timing model of one corner

source flow/common/stage.tcl
set clock_tree_built 1
open_stage_corners $::env(VIEW_STAGE) [list $corner]
set_propagated_clock [all_clocks]

# Time the block on its extracted wires, with the tree's latency in every arc
read_corner_spef $build/$::env(VIEW_STAGE).spef [list $corner]
write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $build/${design}_abstract.lef

    # List the wires on the pins' layer near the edges, by net, for the abstract's trim
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [expr {double([$block getDefUnits])}]
    set reach [expr {2 * $units}]
    set pin_layers {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    set shapes [open $build/${design}_edge_wires.txt w]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set pins [lmap bterm [$net getBTerms] {$bterm getName}]
        set walker [odb::dbWireShapeItr]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {![$shape isVia]} {
                set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            } else {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                set boxes [lmap box [$via getBoxes] {list [[$box getTechLayer] getName] \
                    [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]}]
            }
            foreach box $boxes {
                lassign $box layer x_low y_low x_high y_high
                if {$layer ni $pin_layers} {
                    continue
                }
                if {$x_low > [$die xMin] + $reach && $x_high < [$die xMax] - $reach &&
                    $y_low > [$die yMin] + $reach && $y_high < [$die yMax] - $reach} {
                    continue
                }
                set corners [lmap value [list $x_low $y_low $x_high $y_high] {expr {$value / $units}}]
                puts $shapes [join [list [$net getName] [join $pins ,] $layer {*}$corners] "\t"]
            }
        }
    }

    # List the supply wires and the macros' shapes on those layers near the edges too, as other nets' metal
    proc near_edge {die reach x_low y_low x_high y_high} {
        expr {!($x_low > [$die xMin] + $reach && $x_high < [$die xMax] - $reach &&
                $y_low > [$die yMin] + $reach && $y_high < [$die yMax] - $reach)}
    }
    proc edge_line {file net layer x_low y_low x_high y_high units} {
        set corners [lmap value [list $x_low $y_low $x_high $y_high] {expr {$value / $units}}]
        puts $file [join [list $net "" $layer {*}$corners] "\t"]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                foreach part $boxes {
                    set layer [[$part getTechLayer] getName]
                    set corners [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                    if {$layer in $pin_layers && [near_edge $die $reach {*}$corners]} {
                        edge_line $shapes [$net getName] $layer {*}$corners $units
                    }
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set transform [$inst getTransform]
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach box $boxes {
            if {[$box getTechLayer] eq "NULL"} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set rect [$box getBox]
            $transform apply $rect
            set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            if {$layer in $pin_layers && [near_edge $die $reach {*}$corners]} {
                edge_line $shapes [$inst getName] $layer {*}$corners $units
            }
        }
    }
    close $shapes
}
puts "views: $corner"
