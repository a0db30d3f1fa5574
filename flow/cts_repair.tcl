# Timing repair after the clock tree

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/tools/hooks/hold_repair.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
