--- a/flow/integrator/floorplan.tcl
+++ b/flow/integrator/floorplan.tcl
@@ -34,13 +34,17 @@
 set die [$block getDieArea]
 set die_width [um [$die dx]]
 set die_height [um [$die dy]]
+# The revised outline is the base without its south band. Every place is worked out on the
+# base's grid and then moved down by the band's height, so that it keeps its chip position.
+set shift 23.004
 set core [$block getCoreArea]
 set core_left [um [$core xMin]]
 set core_right [um [$core xMax]]
-set core_top [um [$core yMax]]
+# The band is 85.2 rows, so the last row ends 0.216 um short of the core. Places follow the core as set.
+set core_top [lindex $::env(CORE_AREA) 3]
 
-# The south band is exactly one tenth of the die, and the stack must fit above it.
-set band_top [expr {[um [$die yMin]] + $die_height / 10.0}]
+# No band is left, and the stack must fit in the core.
+set band_top [um [$die yMin]]
 set spine 12.0
 set channel 12.0
 set stack_height [expr {2 * $lane_height + $spine}]
@@ -52,7 +56,7 @@
 # Vertical (M3, M5, M7) pins of the partitions stay on track when every x is a multiple of 0.144 um.
 set column_pitch 0.144
 set row_pitch 0.27
-set stack_bottom [expr {ceil(($band_top + $north_room / 2.0) / $row_pitch) * $row_pitch}]
+set stack_bottom [expr {ceil(($band_top + $shift + $north_room / 2.0) / $row_pitch) * $row_pitch - $shift}]
 set south_row $stack_bottom
 set north_row [expr {$stack_bottom + $lane_height + $spine}]
 
@@ -74,7 +78,7 @@
 }
 utl::info FLW 11 [format "die %.3f x %.3f um, south band %.3f um, east column %.3f um" \
   $die_width $die_height [expr {$band_top - [um [$die yMin]]}] $east_column]
-set frontend_y [snap [expr {$stack_bottom + ($stack_height - $frontend_height) / 2.0}] 0.048]
+set frontend_y [expr {[snap [expr {$stack_bottom + $shift + ($stack_height - $frontend_height) / 2.0}] 0.048] - $shift}]
 
 # Lanes 0 and 1 form the west column and 2 and 3 the east. The southern lanes are mirrored so that every lane's pins face the spine.
 place_macro -macro_name u_frontend -location [list $frontend_x $frontend_y] -orientation R0
@@ -155,7 +159,7 @@
   }
 }
 set axi_pitch 0.288
-set axi_top [snap [expr {$core_top - 2.0}] 0.048]
+set axi_top [expr {[snap [expr {$core_top + $shift - 2.0}] 0.048] - $shift}]
 set axi_bottom [expr {$axi_top - $axi_pitch * ([llength $axi_pins] - 1)}]
 if {$axi_bottom < $band_top + 1.0} {
   utl::error FLW 6 "[llength $axi_pins] AXI pins do not fit above the south band"
