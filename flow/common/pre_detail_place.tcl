source [file join $::env(COMMON_DIR) channels.tcl]
evict_channel_logic
