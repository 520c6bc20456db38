# Clocks without the mean-arrival helper: the flat check cannot set the budgets' reference to
# the top's registers and must stop on it.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
