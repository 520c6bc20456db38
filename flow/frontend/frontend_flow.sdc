source $::env(LEVEL_DIR)/frontend.sdc

# The flow leaves scan_en free so that the shift paths get hold repair. Its setup is not
# timed at 943 ps, because both modes hold it constant.
set_false_path -setup -from [get_ports scan_en]

# PORT HOLD MARGIN
# The top times hold across this boundary 4 to 6 ps worse than the partition alone, so the
# flow repairs port hold against a minimum delay 10 ps below the one that sign-off reads.
set port_inputs [get_ports {ing_valid ing_sof ing_eol ing_data rst_n scan_in cfg_* lb_*}]
set port_outputs [get_ports {ing_ready pix_* anc_* evt_* scan_out}]
set_input_delay {*}$outside -min -10 $port_inputs
set_output_delay {*}$outside -min -10 $port_outputs
