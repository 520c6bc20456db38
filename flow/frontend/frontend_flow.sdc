source $::env(LEVEL_DIR)/frontend.sdc

# The flow leaves scan_en free so that the shift paths get hold repair. Its setup is not
# timed at 943 ps, because both modes hold it constant.
set_false_path -setup -from [get_ports scan_en]
