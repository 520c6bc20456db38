# LAYER ADJUSTMENTS
# The platform derates every layer by a quarter. In top run 13 global routing put 23% of M2's
# tracks to use and 7 to 9% of M5 to M7's, and detailed routing's first pass left 20,463
# violations, most of them end-of-line keep-outs and shorts on M2 to M4 in the east column.
# Global routing is given less of the low layers, so that more of the top's wiring goes up.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.15

# PORT BUDGETS
# The stage's constraints were written with the reference register that the tree step chose on
# placement parasitics, which sat 27 ps after the mean on routed top run 14. Repair reads them again
# on global-route parasitics, so that the budgets count from the mean as sign-off's do.
if {[info commands stock_repair_design_helper] eq ""} {
  rename repair_design_helper stock_repair_design_helper
  rename repair_timing_helper stock_repair_timing_helper
}

# The layer control's configuration bus runs from the east column to the front end across the die.
# In top run 20p one of its nets came out of global-route repair with 566 ps of wire and a 1.7 ns
# slew, so long nets are cut every 150 um.
proc repair_design_helper {} {
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -max_wire_length 150
}

proc repair_timing_helper {args} {
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  stock_repair_timing_helper {*}$args
}
