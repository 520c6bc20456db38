# REVISED GLOBAL ROUTE, FIRST HALF: ROUTE AND REPAIR
# The revised outline's global-route stage runs in two halves, each writing a database. This half
# is the flow's stage up to its repair: pin access, the global route with the stage's arguments
# and layer adjustments, the project's repair_design_helper on that route's parasitics and the
# detailed placement that legalizes the repair's buffers. It writes 5_1_repaired.odb and no route.
# The second half (revised_grt_route.tcl) routes every net of it again from scratch.
#
# Why: on revised run 12 the flow's incremental route after the repair did not end; it ran for
# about 2 h, taking the non-default rule off clock nets one by one (GRT-0273), and a full route
# after the repair (flow/integrator/probe_revised_grt.tcl) stalled at about 100 gcell edges over
# capacity by one track, all of them horizontal edges in the east column's south-east corner
# (x 480 to 484 um, y 0 to 25 um), from its fifth extra iteration to its thirtieth
# (runs/integrator/revised.rst, Revised run 12).
#
# Run with flow/run.sh integrator run RUN_SCRIPT=<this file> RUN_LOG_NAME_STEM=5_1_repair and the
# revised variant's settings (Makefile, integrator-revised-route).
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
log_cmd detailed_placement
orfs_write_db $::env(RESULTS_DIR)/5_1_repaired.odb
utl::info FLW 940 "repaired database written for the second half of the global route"
