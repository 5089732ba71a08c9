# Metal near a block's edges

proc near_edge {die reach x_low y_low x_high y_high} {
    expr {!($x_low > [$die xMin] + $reach && $x_high < [$die xMax] - $reach &&
            $y_low > [$die yMin] + $reach && $y_high < [$die yMax] - $reach)}
}

proc edge_line {file net pins layer x_low y_low x_high y_high units} {
    set corners [lmap value [list $x_low $y_low $x_high $y_high] {expr {$value / $units}}]
    puts $file [join [list $net $pins $layer {*}$corners] "\t"]
}

# List every shape on the pins' layers within 4 um of the die's edge, one line each: net or instance, the net's
# ports, layer and corners in um. The abstract's trim replaces the obstruction strips on the pins with them.
proc write_edge_wires {path} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [expr {double([$block getDefUnits])}]
    set reach [expr {4 * $units}]

    # Find the pins' layers
    set pin_layers {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    set shapes [open $path w]

    # Signal wires, by net
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set pins [join [lmap bterm [$net getBTerms] {$bterm getName}] ,]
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
                set corners [lassign $box layer]
                if {$layer in $pin_layers && [near_edge $die $reach {*}$corners]} {
                    edge_line $shapes [$net getName] $pins $layer {*}$corners $units
                }
            }
        }
    }

    # Supply wires and the macros' shapes, as other nets' metal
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
                        edge_line $shapes [$net getName] "" $layer {*}$corners $units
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
                edge_line $shapes [$inst getName] "" $layer {*}$corners $units
            }
        }
    }
    close $shapes
}
