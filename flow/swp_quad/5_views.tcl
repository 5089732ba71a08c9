# swp_quad views for the top: LEF abstract and the timing model of one corner

source flow/common/stage.tcl
open_stage $::env(VIEW_STAGE)

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $build/$design.lef
}
puts "views: $corner"
