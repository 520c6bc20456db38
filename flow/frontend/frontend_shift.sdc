# The scan ports leave half of the shift period to the top's chain wiring and the tester.
set clock_period 10000
set scan_port_delay 5000

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] frontend.sdc]
