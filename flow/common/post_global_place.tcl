source [file join $::env(COMMON_DIR) channels.tcl]
set_channel_blockages 1

source [file join $::env(COMMON_DIR) scan.tcl]
set ::scan_port_buffers {}
scan_stitch $::env(SCAN_CHAINS)

# Cells added since the grid (scan swaps, repair buffers) join the supply nets.
global_connect
foreach buffer $::scan_port_buffers {
  $buffer setDoNotTouch 1
}
utl::info FLW 915 "scan: [llength $::scan_port_buffers] scan_out ports buffered"
