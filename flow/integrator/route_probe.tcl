# ROUTE PROBE
# One pass of the detailed router on a variation of a routed or ECO database, to find what makes
# an ECO round's routing blow up. Run through flow/run.sh integrator run RUN_SCRIPT=... with
#   PROBE_DB          database in the variant's results folder (6_final.odb, eco_unrouted.odb)
#   PROBE_SDC         its constraints (default: the database's name with .sdc)
#   PROBE_UNROUTE     optional file of net names whose wires are removed, their guides kept
#   PROBE_FILLERS     remove or place, optional
#   PROBE_CONNECT     1 to run global_connect first
#   PROBE_PIN_GUIDES  1 to give every unrouted net guides on M2 to M7 over its pins' box, and on
#                     M1 only at its pins
# The router's count at each tenth of the pass is the figure to read.
source $::env(SCRIPTS_DIR)/load.tcl
set constraints [file rootname $::env(PROBE_DB)].sdc
if {[info exists ::env(PROBE_SDC)]} { set constraints $::env(PROBE_SDC) }
load_design $::env(PROBE_DB) $constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {[info exists ::env(PROBE_UNROUTE)]} {
  set file [open $::env(PROBE_UNROUTE)]
  set removed 0
  foreach name [split [string trim [read $file]] "\n"] {
    if {[string match "#*" $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 80 "net $name not found" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  close $file
  utl::info FLW 81 "$removed wires removed"
}

switch [expr {[info exists ::env(PROBE_FILLERS)] ? $::env(PROBE_FILLERS) : ""}] {
  remove { remove_fillers }
  place { filler_placement $::env(FILL_CELLS) }
  "" {}
  default { utl::error FLW 82 "PROBE_FILLERS is remove or place" }
}

if {[info exists ::env(PROBE_CONNECT)] && $::env(PROBE_CONNECT)} {
  global_connect
}

# Guides snap to the global-routing grid of 570 nm cells.
proc probe_snap {value} { return [expr {$value / 570 * 570}] }

if {[info exists ::env(PROBE_PIN_GUIDES)] && $::env(PROBE_PIN_GUIDES)} {
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} { lappend layers [$tech findLayer $name] }
  set die [$block getDieArea]
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend pins [list $x $y] }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xCenter] [$box yCenter]]
    }
    if {[llength $pins] < 2} continue
    $net clearGuides
    set xs [lmap pin $pins { lindex $pin 0 }]
    set ys [lmap pin $pins { lindex $pin 1 }]
    set x0 [expr {max(0, [probe_snap [tcl::mathfunc::min {*}$xs]] - 570)}]
    set y0 [expr {max(0, [probe_snap [tcl::mathfunc::min {*}$ys]] - 570)}]
    set x1 [expr {min([$die xMax], [probe_snap [tcl::mathfunc::max {*}$xs]] + 1140)}]
    set y1 [expr {min([$die yMax], [probe_snap [tcl::mathfunc::max {*}$ys]] + 1140)}]
    for {set index 1} {$index < 7} {incr index} {
      odb::dbGuide_create $net [lindex $layers $index] [lindex $layers [expr {min($index + 1, 6)}]] \
        [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    foreach pin $pins {
      set x [probe_snap [lindex $pin 0]]
      set y [probe_snap [lindex $pin 1]]
      set guide [odb::dbGuide_create $net [lindex $layers 0] [lindex $layers 1] \
        [odb::new_Rect $x $y [expr {$x + 570}] [expr {$y + 570}]] 0]
      $guide setIsConnectedToTerm 1
    }
    incr guided
  }
  utl::info FLW 83 "guides for $guided unrouted nets"
}

detailed_route -output_drc $::env(REPORTS_DIR)/route_probe.rpt -droute_end_iter 1 -verbose 1
