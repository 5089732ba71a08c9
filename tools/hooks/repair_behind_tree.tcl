# laypnr: behind the clock tree the partition's repairs move no cells, so that every register stays by its leaf
# buffer. On release 1.7's first partition layout the repair on the global routes moved a policer register 250 um
# from the other sinks of its leaf, and its clock pin's slew reached 214 ps at the typical corner, over sign-off's
# 150 ps.
lappend repair_timing_options -skip_cell_moves
