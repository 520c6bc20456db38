# REVISED GLOBAL ROUTE, SECOND HALF: FULL ROUTE AFTER THE REPAIR
# Loads the first half's 5_1_repaired.odb (revised_grt_repair.tcl) and routes every net from
# scratch, with more of the horizontal layers M4 and M6 given to global routing than the base's
# adjustments allow (pre_global_route.tcl gives it 65% of M4 and 85% of M6; here 80% and 95%).
# After the repair the revised top's demand exceeded the horizontal capacity by one track on
# about 100 gcell edges in the east column's south-east corner, and no number of extra
# iterations moved it (revised run 12's probe, runs/integrator/revised.rst). That corner holds
# the AXI read-data inputs and their hold buffers next to the east edge's pins, with the die
# edge to the south. M2, where most of detailed routing's violations arise, keeps the base's
# adjustment.
#
# The rest is the flow's global-route stage after its first repair, unchanged: timing repair on
# the route's parasitics, detailed placement and an incremental route of the nets it changed,
# power recovery, antenna repair where set, the stage's reports, guides and databases
# (5_1_grt.odb and 5_1_grt.sdc). A route that ends with overflow stops the stage (GRT-0119),
# as the flow's does.
#
# Run with flow/run.sh integrator run RUN_SCRIPT=<this file> RUN_LOG_NAME_STEM=5_1_grt and the
# revised variant's settings (Makefile, integrator-revised-route).
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_repaired.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.05

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args
log_cmd global_route -congestion_report_file $::global_route_congestion_report \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

puts "Repair setup and hold violations..."
repair_timing_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

log_cmd global_route -start_incremental
recover_power_helper
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt

if {!$::env(SKIP_ANTENNA_REPAIR) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
  puts "Repair antennas..."
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}

puts "Estimate parasitics..."
log_cmd estimate_parasitics -global_routing
report_metrics 5 "global route"
source [file join $::env(SCRIPTS_DIR) "write_ref_sdc.tcl"]
write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
