source flow/$::env(FLAT_TOP)/$::env(FLAT_TOP)_func.sdc

# No tree in the kit reaches every clock pin within 10 ps.
set_max_transition 10 -clock_path [all_clocks]
