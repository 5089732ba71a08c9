# laypnr: bound the tree's skew, which the builder otherwise spends on timing (740 ps here), so that the registers
# on port paths stay near the mean clock arrival
lappend clock_tree_options -max_skew 0.15
