source [file join $::env(COMMON_DIR) channels.tcl]
set_channel_blockages 0
