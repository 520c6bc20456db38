# EXTRACTION PROBE
# Dumps the wire encoding of every routed net before and after extract_parasitics, to show
# what extraction does to the wires it reads. Run through flow/run.sh integrator run
# RUN_SCRIPT=... with PROBE_DB (database in RESULTS_DIR).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_DB) [file rootname $::env(PROBE_DB)].sdc

set decoder [odb::new_dbWireDecoder]
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  if {[info exists ::odb::dbWireDecoder_$name]} { dict set opcodes [set ::odb::dbWireDecoder_$name] $name }
}

proc probe_wires {file_name} {
  global decoder opcodes
  set file [open $file_name w]
  set totals [dict create nets 0 paths 0 vias 0 rects 0]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict incr totals nets
    $decoder begin [$net getWire]
    set counts [dict create PATH 0 JUNCTION 0 VIA 0 RECT 0 ITERM 0]
    while {1} {
      set name [dict get $opcodes [$decoder next]]
      if {$name eq "END_DECODE"} break
      if {$name eq "TECH_VIA"} { set name VIA }
      if {[dict exists $counts $name]} { dict incr counts $name }
    }
    dict incr totals paths [dict get $counts PATH]
    dict incr totals vias [dict get $counts VIA]
    dict incr totals rects [dict get $counts RECT]
    puts $file "[$net getName] [dict values $counts]"
  }
  close $file
  return $totals
}

utl::info FLW 96 "before extraction: [probe_wires $::env(RESULTS_DIR)/probe_wires_before.txt]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
utl::info FLW 97 "after extraction: [probe_wires $::env(RESULTS_DIR)/probe_wires_after.txt]"
