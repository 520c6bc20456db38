# The SystemVerilog frontend copies a partition's body localparams onto its black-box instances,
# which the netlist readers reject. The partitions are built with their package defaults anyway.
setparam -unset S t:lane t:frontend
