--- /dev/null
+++ b/flow/integrator/south_buffers.tcl
@@ -0,0 +1,82 @@
+# BASE PLACEMENT
+# The revised logic region is the base's in the chip's frame, so every top cell that the base's
+# global placement placed is put where the base put it, not placed again. Placed on its own
+# (revised runs 6 and 8), the revised tree's leaves did not follow the base's, and the chains,
+# which keep the base's order flop for flop, needed 5,243 hold buffers in the tree step against
+# 2,299 in the base. BASE_PLACEMENT names the base's global placement database. The revised rows
+# start one band (23.004 um, 85.2 rows) north of the base's in the chip's frame, so each cell
+# moves south by the whole rows of the band (85 rows, 22.95 um) and stays on a row; it lies
+# 0.054 um north of its chip position in the base. The base's south band has no room here, so its
+# cells (2,714 in top run 23) keep the places that this outline's own global placement gave them
+# (placed on the core's south row, they left detailed placement no solution in a first trial of
+# revised run 9). Detailed placement legalizes the result: in revised run 9 it moved cells by
+# 1.3 um on average and 46.6 um at most. Incremental global placement cannot spread them first,
+# since it only places unplaced cells (GPL-0156).
+set block [ord::get_db_block]
+if {![info exists ::env(BASE_PLACEMENT)] || ![file readable $::env(BASE_PLACEMENT)]} {
+  utl::error FLW 950 "base placement: BASE_PLACEMENT is not set or not readable"
+}
+set base_db [odb::dbDatabase_create]
+odb::read_db $base_db $::env(BASE_PLACEMENT)
+set base_block [[$base_db getChip] getBlock]
+set band [expr {[[$base_block getDieArea] yMax] - [[$block getDieArea] yMax]}]
+set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
+set shift [expr {int(floor(double($band) / $row_height)) * $row_height}]
+set core [$block getCoreArea]
+set moved 0
+set kept 0
+set missing 0
+set base_names [dict create]
+foreach base_inst [$base_block getInsts] {
+  if {[$base_inst getPlacementStatus] ne "PLACED"} continue
+  dict set base_names [$base_inst getName] 1
+  set inst [$block findInst [$base_inst getName]]
+  if {$inst eq "NULL"} {
+    incr missing
+    continue
+  }
+  if {[$inst isFixed]} continue
+  lassign [$base_inst getLocation] x y
+  set y [expr {$y - $shift}]
+  if {$y < [$core yMin]} {
+    incr kept
+    continue
+  }
+  $inst setLocation $x $y
+  incr moved
+}
+set own 0
+foreach inst [$block getInsts] {
+  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $base_names [$inst getName]]} {
+    incr own
+  }
+}
+odb::dbDatabase_destroy $base_db
+utl::info FLW 951 [format "base placement: %d cells moved %.3f um south from %s, %d cells of its south band and %d cells placed here only keep their places, %d of its cells missing here" \
+  $moved [expr {$shift / double([$block getDbUnitsPerMicron])}] $::env(BASE_PLACEMENT) $kept $own $missing]
+if {$moved == 0} {
+  utl::error FLW 952 "base placement: no cell of $::env(BASE_PLACEMENT) was found here"
+}
+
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
