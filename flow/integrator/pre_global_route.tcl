# LAYER ADJUSTMENTS
# The platform derates every layer by a quarter. In top run 13 global routing put 23% of M2's
# tracks to use and 7 to 9% of M5 to M7's, and detailed routing's first pass left 20,463
# violations, most of them end-of-line keep-outs and shorts on M2 to M4 in the east column.
# Global routing is given less of the low layers, so that more of the top's wiring goes up.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.15
