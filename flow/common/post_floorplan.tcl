source [file join $::env(COMMON_DIR) scan.tcl]
scan_swap
