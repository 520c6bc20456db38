# Wirelength improvement pulls logic back into the channels towards the SRAM pins. The logic
# is moved out again and legalized once more with the channels hard, the buffers already
# there held in place, and the channels are soft again for the hold buffers of later stages.
source [file join $::env(COMMON_DIR) channels.tcl]
evict_channel_logic
hold_channel_buffers FIRM
set_channel_blockages 0
detailed_placement
set_channel_blockages 1
hold_channel_buffers PLACED
check_placement -verbose
estimate_parasitics -placement

# Buffers added by repair join the supply nets.
global_connect
