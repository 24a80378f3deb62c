# The tree is built: read the constraints again so that port budgets count from the mean
# clock arrival of the registers, then repair against them.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
