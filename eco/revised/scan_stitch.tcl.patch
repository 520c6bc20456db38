--- a/flow/integrator/scan_stitch.tcl
+++ b/flow/integrator/scan_stitch.tcl
@@ -75,24 +75,44 @@
   dict lappend members $source [list $row [expr {$row % 2 ? -$x : $x}] $inst $gate]
 }
 
-# Groups go from north to south by their mean row, and each snakes inside itself.
+# BASE ORDER
+# The revised top keeps the base's chains flop for flop, so that its logic stays frozen. They
+# are read from the base's scan_order.txt, written when the base was stitched.
+if {![info exists ::env(BASE_SCAN_ORDER)] || ![file readable $::env(BASE_SCAN_ORDER)]} {
+  utl::error FLW 924 "scan: the base's scan order (BASE_SCAN_ORDER) is not set or not readable"
+}
+set base_order [dict create]
+set handle [open $::env(BASE_SCAN_ORDER)]
+foreach line [split [read $handle] "\n"] {
+  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} continue
+  dict lappend base_order $chain $name
+  if {[llength [dict get $base_order $chain]] != $position + 1} {
+    utl::error FLW 925 "scan: position $position of chain $chain is out of sequence in $::env(BASE_SCAN_ORDER)"
+  }
+}
+close $handle
+
 dict for {clock chain} $chains {
   set groups [dict create]
   foreach entry [dict get $members $clock] {
     dict lappend groups [lindex $entry 3] $entry
   }
-  set group_rows {}
-  dict for {gate entries} $groups {
-    set total 0
-    foreach entry $entries {
-      incr total [lindex $entry 0]
-    }
-    lappend group_rows [list [expr {double($total) / [llength $entries]}] $gate]
+  set entries [dict create]
+  foreach entry [dict get $members $clock] {
+    dict set entries [[lindex $entry 2] getName] $entry
   }
   set order {}
-  foreach group [lsort -real -decreasing -index 0 $group_rows] {
-    set entries [dict get $groups [lindex $group 1]]
-    lappend order {*}[lsort -integer -decreasing -index 0 [lsort -integer -index 1 $entries]]
+  if {[dict exists $base_order $chain]} {
+    foreach name [dict get $base_order $chain] {
+      if {![dict exists $entries $name]} {
+        utl::error FLW 926 "scan: $name of the base's chain $chain is not a $clock flop here"
+      }
+      lappend order [dict get $entries $name]
+      dict unset entries $name
+    }
+  }
+  if {[dict size $entries] > 0} {
+    utl::error FLW 927 "scan: [dict size $entries] $clock flops are on no chain of the base, [lindex [dict keys $entries] 0] first"
   }
   if {[llength $order] == 0} {
     utl::error FLW 921 "scan: no $clock flop for chain $chain"
@@ -124,25 +144,6 @@
   utl::info FLW 922 "scan: chain $chain holds [llength $order] $clock flops in [dict size $groups] clock gate groups"
 }
 
-# SOUTH PORT BUFFERS
-# The south band is soft-blocked, so the placer leaves a south pin's buffer next to its far end,
-# up to 170 um away, and repair leaves the wire from there to the pin unbuffered (1,199 ps of
-# slew at scan_out[6] in a trial of the revised outline). Each such buffer is put at its pin.
-set moved 0
-foreach port [$block getBTerms] {
-  set pins [$port getBPins]
-  if {[llength $pins] == 0 || [[[lindex $pins 0] getBBox] yMin] > [[$block getDieArea] yMin]} continue
-  set net [$port getNet]
-  if {$net eq "NULL"} continue
-  foreach iterm [$net getITerms] {
-    set inst [$iterm getInst]
-    if {![string match BUF* [[$inst getMaster] getName]]} continue
-    $inst setLocation [[[lindex $pins 0] getBBox] xMin] [[$block getCoreArea] yMin]
-    incr moved
-  }
-}
-utl::info FLW 923 "$moved south port buffers moved to their pins"
-
 # Buffers from timing-driven placement and the port buffers above have no supply yet.
 global_connect
 
