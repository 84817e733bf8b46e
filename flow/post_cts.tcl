# Timing repair after the clock tree

# Read the constraints again with the built tree, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
source $::env(PCD_SDC_FUNC)

# Repair and legalize
repair_timing_helper
detailed_placement
