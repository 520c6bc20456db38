if {![info exists clock_period]} { set clock_period 943 }
if {![info exists scan_port_delay]} { set scan_port_delay 650 }

# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it carries twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PARTITION PORTS
# Every port is flop-to-flop through the top, so the 650 ps outside holds the far partition's
# 265 ps, about 300 ps of top wire and repeaters and 85 ps of skew between partitions. The
# 265 ps left here after uncertainty covers the port flop's clock-to-output or setup and its wire.
set inputs [get_ports {rst_n scan_en lane_id cfg_* pix_* anc_* drain_ready fill_valid fill_data}]
set outputs [get_ports {lb_* drain_valid drain_data fill_ready band_* evt_*}]
set_input_delay {*}$outside -max 650 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 650 $outputs
set_output_delay {*}$outside -min 0 $outputs

# SCAN CHAINS
set_input_delay {*}$outside -max $scan_port_delay [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_port_delay [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
