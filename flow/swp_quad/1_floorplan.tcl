# swp_quad floorplan: outline, tracks and macros

source flow/common/stage.tcl

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef [macro_view $macro lef]
}
read_timing_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints
run_hook after_load

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the logic and the macros
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match sg13g2_dfrbp* [$master getName]]} {
        incr flops
    }
}

# Derive the outline: the logic at its target utilization beside the macros, with each flop grown to its scan twin
set db [ord::get_db]
set flop [$db findMaster sg13g2_dfrbpq_1]
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set scan_growth [expr {double([$scan_flop getWidth] - [$flop getWidth]) * [$flop getHeight] / $dbu / $dbu}]
set scanned_area [expr {$cell_area + $flops * $scan_growth}]
set logic_area [expr {$scanned_area / $target_utilization}]
set derived_width [expr {sqrt(($logic_area + $macro_area) / $target_aspect)}]
set widest 0.0
foreach macro $macros {
    set widest [expr {max($widest, double([[$db findMaster $macro] getWidth]) / $dbu)}]
}
set derived_width [expr {max($derived_width, $widest + 2 * $min_side_gap)}]
set derived_height [expr {($logic_area + $macro_area) / $derived_width}]

# Round the outline to whole sites and rows
set die_width [expr {round($derived_width / $site_width) * $site_width}]
set die_height [expr {round($derived_height / $row_height) * $row_height}]
set utilization [expr {100.0 * $scanned_area / ($die_width * $die_height - $macro_area)}]
set report [open $build/1_outline.txt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "flops %d" $flops]
puts $report [format "scan_growth_um2 %.0f" [expr {$flops * $scan_growth}]]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "derived_outline_um %.1f %.1f" $derived_width $derived_height]
puts $report [format "outline_um %.2f %.2f" $die_width $die_height]
puts $report [format "aspect %.3f" [expr {$die_height / $die_width}]]
puts $report [format "utilization_pct %.1f" $utilization]
close $report
puts [format "floorplan: derived outline %.1f x %.1f um, drawn at %.2f x %.2f um, %.1f%% beside the macros" \
    $derived_width $derived_height $die_width $die_height $utilization]

# Set the outline, with the core on whole sites and rows
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right [expr {$core_left + floor(($die_width - 2 * $core_left) / $site_width + 1e-6) * $site_width}]
set core_top [expr {$core_bottom + floor(($die_height - 2 * $core_bottom) / $row_height + 1e-6) * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the macros by master
set vl_table [instance_of $vl_table_macro]
set queue [instance_of $queue_macro]

# Stack both macros at the south edge, centred and mirrored so that their pins face north
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [macro_size $vl_table] vl_width vl_height
lassign [macro_size $queue] queue_width queue_height
set vl_x [expr {round(($die_width - $vl_width) / 2 / $site_width) * $site_width}]
set vl_y $core_bottom
set queue_x [expr {round(($die_width - $queue_width) / 2 / $site_width) * $site_width}]
set queue_y [expr {$core_bottom + ceil(($vl_height + $macro_channel) / $row_height) * $row_height}]
place_macro -macro_name [$vl_table getName] -location [list $vl_x $vl_y] -orientation MX -exact
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation MX -exact
foreach inst [list $vl_table $queue] {
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# Keep rows out of the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the synthesized logic's area at scan size in the database, where the floorplan check finds it
odb::dbDoubleProperty_create $block scanned_logic_area_um2 $scanned_area

save_stage 2_1_floorplan
