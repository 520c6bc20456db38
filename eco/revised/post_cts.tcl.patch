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
@@ -27,5 +27,8 @@
 read_sdc $::env(LEVEL_SDC)
 repair_timing_helper -max_buffer_percent 40
 detailed_placement
+
+# The AXI inputs' hold chains lose the buffers that legalization made surplus.
+source [file join [file dirname [info script]] hold_trim.tcl]
 global_connect
 check_placement -verbose
