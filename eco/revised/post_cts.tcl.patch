--- a/flow/integrator/post_cts.tcl
+++ b/flow/integrator/post_cts.tcl
@@ -8,7 +8,7 @@
 source [file join [file dirname [info script]] clock_slew.tcl]
 source [file join [file dirname [info script]] clock_leaves.tcl]
 source [file join [file dirname [info script]] clock_partitions.tcl]
-source [file join [file dirname [info script]] scan_leaves.tcl]
+# Chains keep the base's order, so they are not stitched again by clock leaf.
 
 # Port budgets follow the new mean arrival.
 estimate_parasitics -placement
