# REGISTER ARRAYS
# Unpacked arrays are read as memories, and synthesis widens a memory whose ports cover
# several entries at once (list_u of lane_anchors becomes two words of eight entries). The
# flops are then named after word numbers that the RTL does not have, and the RTL check pairs
# list_u[1] of the netlist with the wrong entry. Mapping the arrays to flops here keeps one
# register per entry under its RTL name.
memory_collect
memory_map
opt_clean
