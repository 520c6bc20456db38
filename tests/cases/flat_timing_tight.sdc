source flow/$::env(FLAT_TOP)/$::env(FLAT_TOP)_func.sdc

# Another 243 ps of setup uncertainty leaves the core clock the window of a 700 ps period.
set_clock_uncertainty -setup 271 [get_clocks clk]
