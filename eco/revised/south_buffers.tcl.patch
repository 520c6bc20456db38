--- /dev/null
+++ b/flow/integrator/south_buffers.tcl
@@ -0,0 +1,22 @@
+# SOUTH PORT BUFFERS
+# The strip below the stack is soft-blocked, so the placer leaves a south pin's buffer next to the
+# far end of its net, up to 170 um away, and repair leaves the wire to the pin unbuffered. Each
+# such buffer is put at its pin. The chains are stitched before global placement, so this step
+# follows it on its own.
+set block [ord::get_db_block]
+set moved 0
+foreach port [$block getBTerms] {
+  set pins [$port getBPins]
+  if {[llength $pins] == 0 || [[[lindex $pins 0] getBBox] yMin] > [[$block getDieArea] yMin]} continue
+  set net [$port getNet]
+  if {$net eq "NULL"} continue
+  foreach iterm [$net getITerms] {
+    set inst [$iterm getInst]
+    if {![string match BUF* [[$inst getMaster] getName]]} continue
+    $inst setLocation [[[lindex $pins 0] getBBox] xMin] [[$block getCoreArea] yMin]
+    incr moved
+  }
+}
+utl::info FLW 923 "$moved south port buffers moved to their pins"
+
+global_connect
