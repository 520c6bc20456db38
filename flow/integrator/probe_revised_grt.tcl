# REVISED GLOBAL ROUTE AFTER REPAIR: A FULL ROUTE IN PLACE OF THE INCREMENTAL ONE
# On revised run 12 the flow's global-route stage did not end: the incremental route of the nets
# that the repair had changed ran for about 2 h, taking the non-default rule off clock nets one
# by one (runs/integrator/revised.rst, Revised run 12). This probe repeats the stage up to that
# route (pin access, global route, the project's repair_design_helper, detailed placement),
# writes the repaired database as 5_1_probe_repaired.odb, and then routes every net again from
# scratch with the stage's own arguments and a congestion report, printing the time each step
# took. Run with flow/run.sh integrator run FLOW_VARIANT=revised (and the revised variant's
# settings) RUN_SCRIPT=<this file>. It writes no stage result of the flow.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

proc probe_step {label script} {
  set start [clock seconds]
  uplevel 1 $script
  puts [format "PROBE %s: %d s" $label [expr {[clock seconds] - $start}]]
}
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
probe_step "pin access" { pin_access {*}$access_args }
probe_step "first global route" {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_probe_first.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
probe_step "repair_design" { repair_design_helper }
probe_step "detailed placement" { detailed_placement }
orfs_write_db $::env(RESULTS_DIR)/5_1_probe_repaired.odb
probe_step "full global route after repair" {
  set failed [catch {
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_probe_full.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  } message]
}
if {$failed} {
  puts "PROBE full global route after repair failed: $message"
} else {
  estimate_parasitics -global_routing
  puts [format "PROBE after the full route: setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  orfs_write_db $::env(RESULTS_DIR)/5_1_probe_full.odb
}
