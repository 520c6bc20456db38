# PATH PROBE
# The flow's own view at global route of the paths that sign-off names: the worst hold path of
# top run 21 at FF and one AXI read input at SS and FF. Run through
#   flow/run.sh integrator run FLOW_VARIANT=NAME RUN_SCRIPT=$PWD/flow/integrator/probe_paths.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

report_checks -path_delay min -to [get_pins {u_lane_0/scan_in[0]}] -corner fast -format full_clock_expanded -digits 1
report_checks -path_delay max -through [get_ports {axi_rdata[105]}] -to [get_pins {u_r_input.slot_1_data[105]$_DFF_P_/D}] \
  -corner slow -digits 1
report_checks -path_delay min -through [get_ports {axi_rdata[105]}] -to [get_pins {u_r_input.slot_0_data[105]$_DFF_P_/D}] \
  -corner fast -digits 1
