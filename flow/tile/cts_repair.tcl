# Timing repair after the clock tree

# Constraints with the built tree
# Port budgets count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at both corners
repair_timing_helper

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
