# ECO ON THE ROUTED TOP
# One round on a routed database, copied by scripts/eco.sh into this run's results folder as
# eco_source.odb and eco_source.sdc: extract, delay the clock of gates whose enables are short
# (clock_gate_skew.tcl), repair setup and hold, legalize, reroute only the nets whose pins were
# added, resized or moved, fill, and write 6_1_fill.odb and its SDC for the flow's final report
# and GDS stages.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_source.odb eco_source.sdc
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc eco_report {label} {
  utl::info FLW 70 [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

eco_extract
eco_report "routed"

# Snapshot of every instance's master and place, and of every net's pins, to find what the
# round changes. Repair can remove a buffer and join its nets without moving any cell.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  dict set net_pins [$net getName] [eco_net_pins $net]
}

remove_fillers
# The flow's own layer adjustments, without which incremental global routing reads the top as
# congested and stops (GRT-0116, first ECO round on run 14).
source [file join [file dirname [info script]] pre_global_route.tcl]
global_route -start_incremental

set ::gate_parasitics {}
source [file join [file dirname [info script]] clock_gate_skew.tcl]
# The routed top breaks the SDC's slew limit where hold buffers drive long wires (run 14: 110 pins).
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5
# Only new and resized cells move in legalization: the others are locked around it.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
utl::info FLW 72 "[llength $locked] unchanged cells held in legalization"

# Nets on instances that are new, resized or moved, and nets whose pins changed, lose their
# wires and are routed again.
set touched {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $net_pins $name] && [dict get $net_pins $name] eq [eco_net_pins $net]} continue
  dict set touched $name $net
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 71 "[dict size $touched] nets rerouted"

global_route -end_incremental
# The flow's detailed routing arguments.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect

eco_extract
eco_report "after the ECO"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
