# TIMING AFTER THE TREE
# The port budgets count from the mean arrival at the registers, which exists only now, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(FUNEN_SDC)
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
