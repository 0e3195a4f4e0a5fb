# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which exists only once the tree is
# built, so the level's own SDC is read again before timing repair (the flow's copy of it is flattened).
set ::clock_tree_built 1
read_sdc $::env(MPE_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
