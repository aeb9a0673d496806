# Timing repair after the clock tree

# Read the constraints again now that the tree exists, so that the port
# budgets count from the propagated clock arrivals
set ::clock_tree_built 1
source $::env(AX_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
global_connect
