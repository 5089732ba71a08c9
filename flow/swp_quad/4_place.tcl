# swp_quad placement at 125 MHz

source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage_corners 2_3_grid $repair_corners

set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells

# Swap the flops for scan flops ahead of placement, so that it sees their size and delay
scan_swap_flops $scan_twins

# Buffer every port, so that the outside sees one known driver and load
buffer_ports -inputs -outputs

# Thin out the cells in the columns beside the upper macro. Every wire between the channel under it and the logic
# above passes these columns on Metal2 and Metal4, and at full density their tracks overflowed.
set block [ord::get_db_block]
set upper [[instance_of $queue_macro] getBBox]
set core [$block getCoreArea]
set reach [expr {round($column_reach * [$block getDbUnitsPerMicron])}]
foreach {west east} [list [$core xMin] [$upper xMin] [$upper xMax] [$core xMax]] {
    set blockage [odb::dbBlockage_create $block $west [expr {[$upper yMin] - $reach}] $east \
        [expr {[$upper yMax] + $reach}]]
    $blockage setMaxDensity $column_density
}

# Spread the cells, weighting nets by slack
global_placement -timing_driven -density $place_density
run_hook after_global_placement

# Stitch the chains by placement
scan_stitch_chains $scan_twins $lockup_latch $tie_high_cell $scan_port_buffer $scan_band_height \
    $sync_first_stages $build/scan_chains.tsv

# Drive every scan enable, clock gates' test enables too, from one tree of buffers at the port
set scan_enable [[ord::get_db_block] findBTerm scan_en]
set pin [lindex [[lindex [$scan_enable getBPins] 0] getBoxes] 0]
set scan_enables [lmap flop [scan_flops $scan_twins] {$flop findITerm SCE}]
set tree [rebuild_tree [$scan_enable getNet] [expr {([$pin xMin] + [$pin xMax]) / 2}] \
    [expr {([$pin yMin] + [$pin yMax]) / 2}] $max_fanout {*}$tree_buffers scan_enable $scan_enables]
[lindex $tree 0] setDoNotTouch 1

# Move a point out of every macro and its halo, to the nearest side
proc clear_of_macros {x y} {
    set halo [expr {round($::macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set west [expr {[$box xMin] - $halo}]
        set south [expr {[$box yMin] - $halo}]
        set east [expr {[$box xMax] + $halo}]
        set north [expr {[$box yMax] + $halo}]
        if {$x <= $west || $x >= $east || $y <= $south || $y >= $north} {
            continue
        }
        set sides [list [list [expr {$x - $west}] $west $y] [list [expr {$east - $x}] $east $y] \
            [list [expr {$y - $south}] $x $south] [list [expr {$north - $y}] $x $north]]
        lassign [lindex [lsort -real -index 0 $sides] 0] - x y
    }
    return [list $x $y]
}

# Run each long branch of a tree, to a buffer or to a load, on repeaters, the first at the branch's driver and one
# every step after it, so that no wire of the tree is longer than a step
proc span_branches {tree master step prefix} {
    set step [expr {$step * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set repeaters {}
    set branch 0
    foreach driver $tree {
        set net [[$driver getFirstOutput] getNet]
        lassign [cell_centre $driver] x y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [cell_centre [$iterm getInst]] to_x to_y
            set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
            if {$length <= $step} {
                continue
            }
            set stages [expr {int(ceil($length / $step))}]
            $iterm disconnect
            set from $net
            incr branch
            for {set stage 0} {$stage < $stages} {incr stage} {
                set fraction [expr {double($stage) / $stages}]
                set repeater [new_cell $master ${prefix}_${branch}_$stage {*}[clear_of_macros \
                    [expr {$x + $fraction * ($to_x - $x)}] [expr {$y + $fraction * ($to_y - $y)}]]]
                join_supplies $repeater
                [$repeater findITerm A] connect $from
                set from [new_net ${prefix}_${branch}_${stage}_net]
                [$repeater getFirstOutput] connect $from
                lappend repeaters $repeater
            }
            $iterm connect $from
        }
    }
    return $repeaters
}

# Drive the registers' clears from trees of buffers at the reset synchronizers, their long branches on repeaters,
# and keep every stage from repair. Left to repair, these trees took 3.4 to 4.5 ns from build to build against the
# 8 ns bound on rst_n in the test modes. The buffers are legalized before the branches are measured, because a
# group's centre can fall in a macro.
set index 0
set reset_roots [tree_roots RESET_B [expr {$max_fanout * $max_fanout}]]
set trees {}
foreach net $reset_roots {
    lassign [cell_centre [[$net getFirstOutput] getInst]] x y
    lappend trees [rebuild_tree $net $x $y $max_fanout {*}$reset_tree_buffers reset_tree_[incr index]]
}
detailed_placement
set index 0
foreach net $reset_roots tree $trees {
    set repeaters [span_branches $tree $reset_repeater $reset_repeater_step reset_tree_[incr index]_repeater]
    foreach stage [concat $tree $repeaters] {
        $stage setDoNotTouch 1
        [[$stage getFirstOutput] getNet] setDoNotTouch 1
    }
    puts "place: [$net getName] drives its clears through [llength $tree] buffers and [llength $repeaters] repeaters"
}

# Keep the ports' buffers, which timing repair otherwise remapped into the logic behind a port, leaving it
# without one
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

# Repair slew, load and fanout on the placed wires
estimate_parasitics -placement
repair_design

# Legalize and refine
detailed_placement
improve_placement
check_placement -verbose
save_stage 3_place
save_def 3_place

# Report both corners with ideal clocks, with the constraints' derates and uncertainty
estimate_parasitics -placement
report_stage 3_place $repair_corners
run_hook after_place
