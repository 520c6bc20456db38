# PORT BUDGETS
# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before repair.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(LEVEL_SDC)

source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] clock_partitions.tcl]
source [file join [file dirname [info script]] scan_leaves.tcl]

# Port budgets follow the new mean arrival.
estimate_parasitics -placement
read_sdc $::env(LEVEL_SDC)

# REPAIR
# Hold repair stopped on the default buffer limit (RSZ-0060) in a top whose chains crossed
# between clock gates, so the limit is raised.
repair_timing_helper -max_buffer_percent 40

# Clock gates whose enables repair left short are clocked later, and repair runs again for the
# hold time that this takes from the paths into their registers.
source [file join [file dirname [info script]] clock_gate_skew.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
estimate_parasitics -placement
read_sdc $::env(LEVEL_SDC)
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose
