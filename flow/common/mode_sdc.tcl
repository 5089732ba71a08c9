# Constraints of one mode as plain SDC

source $::env(VIEW_SETUP)
set clock_tree_built 1
set corners {slow typ fast}

# Read the routed level and its extraction at every corner ahead of the constraints, so that each port budget
# counts from the register nearest the routed tree's mean arrival at all three corners
read_corner_views $corners
read_db $build/$::env(VIEW_STAGE).odb
foreach corner $corners {
    read_spef -corner $corner $build/$::env(VIEW_STAGE)_$corner.spef
}
read_sdc $::env(SDC)

write_sdc -digits 6 $::env(VIEW_SDC)
puts "views: $::env(SIGNOFF_MODE) constraints written to $::env(VIEW_SDC)"
