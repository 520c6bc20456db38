# PORT BUDGETS
# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
