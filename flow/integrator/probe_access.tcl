# ACCESS PROBE
# The router's pin access run again on a changed database, against the access points that the
# routed database stores. Lists every pin of a routed net whose preferred access point moved
# or vanished. Run through flow/run.sh integrator run RUN_SCRIPT=... with
#   PROBE_DB       database in RESULTS_DIR
#   PROBE_LIST     file written with one line for each such pin
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_DB) [file rootname $::env(PROBE_DB)].sdc

set block [ord::get_db_block]

proc probe_points {iterm} {
  set points {}
  foreach point [$iterm getPrefAccessPoints] {
    lappend points "[$point getPoint] [[$point getLayer] getName]"
  }
  return $points
}

set stored {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set stored "[$inst getName]/[[$iterm getMTerm] getName]" [probe_points $iterm]
  }
}

set_thread_count 4
pin_access -verbose 1

set file [open $::env(PROBE_LIST) w]
set counts [dict create routed 0 unrouted 0 new 0 none 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set now [probe_points $iterm]
    if {[llength $now] == 0} { dict incr counts none }
    if {![dict exists $stored $name] || [llength [dict get $stored $name]] == 0} {
      dict incr counts new
      continue
    }
    if {[dict get $stored $name] eq $now} continue
    set kind [expr {[$net getWire] eq "NULL" ? "unrouted" : "routed"}]
    dict incr counts $kind
    lassign [$inst getLocation] x y
    puts $file "$kind [$net getName] $name [[$inst getMaster] getName] $x $y {[dict get $stored $name]} {$now}"
  }
}
close $file
utl::info FLW 95 "pins with moved access points: [dict get $counts routed] on routed nets,\
  [dict get $counts unrouted] on unrouted nets; [dict get $counts new] pins had none stored,\
  [dict get $counts none] have none now"
