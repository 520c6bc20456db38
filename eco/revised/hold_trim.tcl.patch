--- /dev/null
+++ b/flow/integrator/hold_trim.tcl
@@ -0,0 +1,92 @@
+# AXI INPUT HOLD CHAINS
+# Hold repair puts each AXI input's buffers next to one another, and legalization then scatters
+# them through the crowded south-east corner, so that the chain's wires add delay at both corners.
+# On revised run 12's tree, axi_rdata[208] kept 96 ps of hold slack at the fast corner and missed
+# setup by 24 ps at the slow one. Hold buffers are taken off each chain, the slowest stage at the
+# slow corner first, while the chain's hold slack at the fast corner stays above the flow's margin
+# and a reserve for routing. A chain that ends under the margin is repaired again at global route.
+set trim_reserve 10.0
+set trim_target [expr {$::env(HOLD_SLACK_MARGIN) + $trim_reserve}]
+
+proc trim_arrival {pin kind} {
+  set pin [get_pins $pin]
+  if {$kind eq "min"} {
+    return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
+  }
+  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
+}
+
+proc trim_pin_name {iterm} {
+  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
+}
+
+# Buffers on the single-load path from a port, each with the next pins that it drives.
+proc trim_chain {port} {
+  set block [ord::get_db_block]
+  set net [[$block findBTerm $port] getNet]
+  set chain {}
+  while {$net ne "NULL"} {
+    set loads {}
+    foreach iterm [$net getITerms] {
+      if {[$iterm isInputSignal]} { lappend loads $iterm }
+    }
+    if {[llength $chain]} { lset chain end 1 [lmap load $loads { trim_pin_name $load }] }
+    if {[llength $loads] != 1} break
+    set inst [[lindex $loads 0] getInst]
+    if {![string match BUF* [[$inst getMaster] getName]]} break
+    lappend chain [list $inst {}]
+    set net [[$inst findITerm Y] getNet]
+  }
+  return $chain
+}
+
+# Slack of the worst hold path from a port at the fast corner, in ps.
+proc trim_hold_slack {port} {
+  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -corner fast] 0]
+  if {$path eq ""} { return "" }
+  return [get_property $path slack]
+}
+
+set block [ord::get_db_block]
+set trim_ports {}
+foreach port [get_ports axi_* -filter "direction == input"] {
+  lappend trim_ports [get_full_name $port]
+}
+set trim_removed 0
+for {set round 1} {$round <= 3} {incr round} {
+  estimate_parasitics -placement
+  set names {}
+  foreach port $trim_ports {
+    set hold [trim_hold_slack $port]
+    if {$hold eq "" || $hold <= $trim_target} continue
+    set stages {}
+    foreach entry [trim_chain $port] {
+      lassign $entry inst next_pins
+      if {![string match hold* [$inst getName]] || ![llength $next_pins]} continue
+      set input [$inst getName]/A
+      set fast [expr {[tcl::mathfunc::min {*}[lmap pin $next_pins { trim_arrival $pin min }]] - [trim_arrival $input min]}]
+      set slow [expr {[tcl::mathfunc::max {*}[lmap pin $next_pins { trim_arrival $pin max }]] - [trim_arrival $input max]}]
+      lappend stages [list [$inst getName] $slow $fast]
+    }
+    set budget [expr {$hold - $trim_target}]
+    foreach stage [lsort -real -decreasing -index 1 $stages] {
+      lassign $stage name slow fast
+      if {$fast > $budget} continue
+      set budget [expr {$budget - $fast}]
+      lappend names $name
+    }
+  }
+  if {![llength $names]} break
+  remove_buffers {*}$names
+  incr trim_removed [llength $names]
+  utl::info FLW 141 "hold trim round $round: [llength $names] hold buffers removed from AXI input chains"
+}
+
+estimate_parasitics -placement
+set worst ""
+foreach port $trim_ports {
+  set hold [trim_hold_slack $port]
+  if {$hold ne "" && ($worst eq "" || $hold < $worst)} { set worst $hold }
+}
+utl::info FLW 142 [format "hold trim: %d buffers removed, worst hold slack from the AXI inputs %.1f ps at the fast corner" \
+  $trim_removed $worst]
