source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SCAN ENABLE
# The flow leaves scan_en free so that shift paths get hold repair, and sign-off holds it low in this mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# INGRESS (clk)
set core [at_mean_arrival clk]
set ingress_in [get_ports {ing_valid ing_sof ing_eol ing_data[*]}]
set_input_delay {*}$core -max 613 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 613 [get_ports ing_ready]
set_output_delay {*}$core -min 0 [get_ports ing_ready]

# AXI4 (clk)
set axi_in [get_ports axi_* -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core -max 470 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 470 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# INTERRUPT (clk)
set_output_delay {*}$core -max 380 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# APB (apb_clk)
set register [at_mean_arrival apb_clk]
set apb_in [get_ports apb_p* -filter "direction == input"]
set apb_out [get_ports apb_p* -filter "direction == output"]
set_input_delay {*}$register -max 4500 $apb_in
set_input_delay {*}$register -min 0 $apb_in
set_output_delay {*}$register -max 4500 $apb_out
set_output_delay {*}$register -min 0 $apb_out

# SCAN PORTS
# scan_en is static in every mode, so it is timed from the clock edge and its tree does not compete
# with real paths. The scan data is blocked while scan_en is low, and its 300 ps leave room for
# the wires from the south pins to the east column.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# In the flow alone scan_en is free, and its input delay then carries the whole insertion delay of the
# top's tree into the 943 ps bound on clk to apb_clk paths. Repair must not work on that static net.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -setup -from [get_ports scan_en]
}
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 5000 [get_ports {scan_in[11]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$register -max 5000 [get_ports {scan_out[11]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[11]}]

# RESETS
# rst_n and apb_rst_n are asynchronous and reach only their reset synchronizers, so each gets one core period.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# The synchronizers settle any arrival time, so the raw resets need no hold check.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB AND CORE CROSSINGS
# APB to core paths end on synchronizer first stages or on registers that load held data after the request has been synchronized.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# Core to APB paths are the acknowledge and status-sample toggles into synchronizers, or held data (the
# reply's error and status, the sampled status) read after them.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# Hold between the asynchronous clocks is meaningless, since the receiving synchronizer or held data covers it.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks is meaningless, since the receiving synchronizer or held data covers it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
