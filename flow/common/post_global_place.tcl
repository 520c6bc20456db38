source [file join $::env(COMMON_DIR) channels.tcl]
set_channel_blockages 1

source [file join $::env(COMMON_DIR) scan.tcl]
scan_stitch $::env(SCAN_CHAINS)

# Cells added since the grid (scan swaps, repair buffers) join the supply nets.
global_connect
