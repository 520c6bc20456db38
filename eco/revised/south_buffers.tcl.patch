--- /dev/null
+++ b/flow/integrator/south_buffers.tcl
@@ -0,0 +1,54 @@
+# SOUTH PORT BUFFERS
+# The strip below the stack is soft-blocked, so the placer leaves a south pin's buffer next to the
+# far end of its net, up to 170 um away, and repair leaves the wire to the pin unbuffered. Each
+# such buffer is put at its pin. The chains are stitched before global placement, so this step
+# follows it on its own.
+#
+# Buffers that timing-driven placement put between such a buffer and the far end of its net stay
+# where the placer left them, and the wire then runs there and back. In revised run 10 the
+# path from u_lane_3's scan_out[1] (at the spine, x = 350 um) to scan_out[9] (x = 179 um on the
+# south edge) went by place7429 at (483.9, 95.1) um in the east column and missed setup by
+# 135.7 ps at global route. Each buffer on a two-pin chain from a port buffer (towards the
+# driver of an output, towards the load of an input) goes to the pin as well, and repair
+# buffers the straight wire later.
+proc south_chain_next {inst direction} {
+  foreach iterm [$inst getITerms] {
+    if {$direction eq "OUTPUT" && ![$iterm isInputSignal]} continue
+    if {$direction ne "OUTPUT" && ![$iterm isOutputSignal]} continue
+    set net [$iterm getNet]
+    if {$net eq "NULL" || [$net getBTermCount] > 0 || [$net getITermCount] != 2} { return NULL }
+    foreach other [$net getITerms] {
+      set next [$other getInst]
+      if {$next eq $inst} continue
+      if {[$next isFixed] || ![string match BUF* [[$next getMaster] getName]]} { return NULL }
+      return $next
+    }
+  }
+  return NULL
+}
+set block [ord::get_db_block]
+set moved 0
+set chained 0
+foreach port [$block getBTerms] {
+  set pins [$port getBPins]
+  if {[llength $pins] == 0 || [[[lindex $pins 0] getBBox] yMin] > [[$block getDieArea] yMin]} continue
+  set net [$port getNet]
+  if {$net eq "NULL"} continue
+  set x [[[lindex $pins 0] getBBox] xMin]
+  set y [[$block getCoreArea] yMin]
+  foreach iterm [$net getITerms] {
+    set inst [$iterm getInst]
+    if {![string match BUF* [[$inst getMaster] getName]]} continue
+    $inst setLocation $x $y
+    incr moved
+    set next [south_chain_next $inst [$port getIoType]]
+    for {set step 0} {$next ne "NULL" && $step < 8} {incr step} {
+      $next setLocation $x $y
+      incr chained
+      set next [south_chain_next $next [$port getIoType]]
+    }
+  }
+}
+utl::info FLW 923 "$moved south port buffers and $chained buffers chained to them moved to their pins"
+
+global_connect
