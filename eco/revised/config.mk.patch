--- a/flow/integrator/config.mk
+++ b/flow/integrator/config.mk
@@ -58,8 +58,15 @@
 # the 0.054 um site grid and the 0.144 um grid of the partitions' pins. The channels are snapped
 # down to that pin grid (11.952 and 11.988 um), so the east column comes out at 46.188 um, which
 # must hold every top cell once the south band is ceded.
-export DIE_AREA = 0 0 491.616 230.04
-export CORE_AREA = 1.08 1.08 490.536 228.96
+# Revised outline: the south band is ceded, so the die is 23.004 um lower and its origin lies
+# that far north of the base's.
+export DIE_AREA = 0 0 491.616 207.036
+export CORE_AREA = 1.08 1.08 490.536 205.956
+# The platform sets its tracks unconditionally, so the shifted tracks need the override.
+override export MAKE_TRACKS = $(LEVEL_DIR)/make_tracks.tcl
+# floorplan.tcl places every partition. The macro placer still checks each against the core with
+# this halo, and the default of 10 um no longer fits the 189.54 um front end.
+export MACRO_PLACE_HALO = 1.08 1.08
 export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
 export MACRO_ROWS_HALO_X = 1.08
 export MACRO_ROWS_HALO_Y = 1.08
@@ -75,7 +82,11 @@
 # on each side, ended with none after 19, and read setup +20.9 ps against -21.9 ps after placement.
 export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
 export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
-export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
+# The chains are stitched in the base's order before global placement, so that the placer sees
+# them. Stitched after it (revised run 4), chain 10 spanned 101 mm from flop to flop, and 24 mm
+# when stitched before it (run 5).
+export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
+export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/south_buffers.tcl
 export POST_RESIZE_TCL = $(COMMON_DIR)/post_resize.tcl
 export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/post_detail_place.tcl
 
