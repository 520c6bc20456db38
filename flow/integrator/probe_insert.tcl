# INSERTION PROBE
# A few BUFx2 hold-style buffers on a routed database, legalized as an ECO round does, with
# every instance dumped before and after so that moved or flipped cells show in a diff.
# Run through flow/run.sh integrator run RUN_SCRIPT=... with
#   PROBE_DB       routed database in RESULTS_DIR
#   PROBE_COUNT    buffers to insert (default 12)
#   PROBE_OUT      database written with the touched nets unrouted (default probe_unrouted.odb)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_DB) [file rootname $::env(PROBE_DB)].sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc probe_dump {file_name} {
  set file [open $file_name w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  close $file
}
probe_dump $::env(RESULTS_DIR)/probe_before.insts

remove_fillers

# CHOOSE NETS
# One routed two-pin signal net per cell of a 6 x 3 grid over the die, by its load's place, and
# one more in the east column.
set count 12
if {[info exists ::env(PROBE_COUNT)]} { set count $::env(PROBE_COUNT) }
set chosen {}
set east ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[$net getITermCount] != 2 || [$net getBTermCount] != 0} continue
  set load ""
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { set load $iterm }
  }
  if {$driver eq "" || $load eq ""} continue
  set driver_master [[$driver getInst] getMaster]
  set load_master [[$load getInst] getMaster]
  if {[$driver_master isBlock] || [$load_master isBlock]} continue
  if {[string match "CLK*" [[$load getMTerm] getName]]} continue
  if {[string match "*CK*" [$driver_master getName]] || [string match "ICG*" [$driver_master getName]]} continue
  if {[string match "BUFx12*" [$driver_master getName]]} continue
  lassign [$load getAvgXY] found x y
  if {!$found} continue
  set column [expr {6 * $x / [$die xMax]}]
  set row [expr {3 * $y / [$die yMax]}]
  if {$east eq "" && $x > 445 * $dbu} {
    set east [list $net $load $x $y]
    continue
  }
  if {[dict exists $chosen "$column $row"]} continue
  dict set chosen "$column $row" [list $net $load $x $y]
}
set picks [lrange [dict values $chosen] 0 [expr {$count - 2}]]
if {$east ne ""} { lappend picks $east }

# INSERT
set net_names {}
set buffers {}
set index 0
foreach pick $picks {
  lassign $pick net load x y
  set name [$net getName]
  set pin [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $name] -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name probe_buffer$index -net_name probe_net$index]
  set inst [sta::sta_to_db_inst $buffer]
  lappend buffers $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend net_names $name [[$iterm getNet] getName] }
  }
  utl::info FLW 90 [format "probe_buffer%d on %s before %s at (%.3f, %.3f)" $index $name \
    [[$load getInst] getName]/[[$load getMTerm] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr index
}

# LEGALIZE
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $buffers $inst] >= 0} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
probe_dump $::env(RESULTS_DIR)/probe_after.insts

# NEW CELLS
# Site, row and orientation of every buffer against the row it lands in.
foreach inst $buffers {
  lassign [$inst getLocation] x y
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} { set row_found $row }
  }
  if {$row_found eq ""} {
    utl::warn FLW 91 "[$inst getName] at ($x, $y) lies in no row"
    continue
  }
  set site_offset [expr {($x - [[$row_found getBBox] xMin]) % [$row_found getSpacing]}]
  utl::info FLW 92 [format "%s at (%.3f, %.3f) %s, row %s %s, site offset %d" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [$row_found getName] \
    [$row_found getOrient] $site_offset]
}

# UNROUTE
# The eco round's guides: the pins' box, two global-routing cells wider, on M1 to M7.
set file [open $::env(RESULTS_DIR)/probe_nets.txt w]
foreach name $net_names { puts $file $name }
close $file
set tech [ord::get_db_tech]
set layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} { lappend layers [$tech findLayer $name] }
set gcell 570
foreach name $net_names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net clearGuides
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  set x0 [expr {max(0, [tcl::mathfunc::min {*}$xs] / $gcell * $gcell - 2 * $gcell)}]
  set y0 [expr {max(0, [tcl::mathfunc::min {*}$ys] / $gcell * $gcell - 2 * $gcell)}]
  set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] / $gcell * $gcell + 3 * $gcell)}]
  set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] / $gcell * $gcell + 3 * $gcell)}]
  for {set index 0} {$index < 7} {incr index} {
    odb::dbGuide_create $net [lindex $layers $index] [lindex $layers [expr {min($index + 1, 6)}]] \
      [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
}
set out probe_unrouted.odb
if {[info exists ::env(PROBE_OUT)]} { set out $::env(PROBE_OUT) }
orfs_write_db $::env(RESULTS_DIR)/$out
file copy -force $::env(RESULTS_DIR)/[file rootname $::env(PROBE_DB)].sdc $::env(RESULTS_DIR)/[file rootname $out].sdc
