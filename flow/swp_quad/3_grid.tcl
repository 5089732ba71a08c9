# swp_quad power grid: Metal1 rails, Metal5 straps, TopMetal1 stripes as supply pins

source flow/common/stage.tcl
open_stage 2_2_pins

# Join cell and macro supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Take the stripe pitch from the pitch at which the top places the copies
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
set partition_pitch [expr {ceil(($die_width + $partition_channel) / $site_width - 1e-6) * $site_width}]
set stripe_pitch [expr {round($partition_pitch / $stripes_per_pitch / 0.005) * 0.005}]
if {abs($stripe_pitch * $stripes_per_pitch - $partition_pitch) > 1e-6} {
    error [format "grid: the partition pitch %.2f um is no whole multiple of a stripe pitch on the 5 nm grid" \
        $partition_pitch]
}
puts [format "grid: copies every %.2f um, stripes every %.3f um" $partition_pitch $stripe_pitch]

# Rails, and stripes over the full height that carry the current from the north edge
set stripe_spacing [expr {round(($stripe_pitch / 2 - $stripe_width) / 0.005) * 0.005}]
set core_left [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set stripe_offset [expr {round(($stripe_pitch / 4 - $core_left) / 0.005) * 0.005}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
    -spacing $stripe_spacing -offset $stripe_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the logic, between the rails so that they cross no rail of their own net
set strap_offset [expr {($row_height - $core_strap_width) / 2}]
set strap_spacing [expr {$core_strap_pitch / 2 - $core_strap_width}]
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch \
    -spacing $strap_spacing -offset $strap_offset
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: their supply pins run upright on Metal4, so Metal5 straps cross them and reach the stripes
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build/2_3_grid_failed_vias.rpt

# Report where each stripe meets the north edge, the only place where the top feeds it
set report [open $build/2_3_stripes.txt w]
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
                set dbu [[ord::get_db_block] getDbUnitsPerMicron]
                puts $report [format "%s %.3f %.3f %.3f" $net [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                    [expr {double([$wire yMax]) / $dbu}] [expr {double([$wire xMax] - [$wire xMin]) / $dbu}]]
            }
        }
    }
}
close $report

save_stage 2_3_grid
save_def 2_3_grid
