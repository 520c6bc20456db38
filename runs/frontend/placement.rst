Front-end placement
===================

The front end is placed at the real 943 ps clock from its first run, at the slow corner with
all derates and uncertainty, with scan flops, clock gates and both scan chains in. Parasitics
are estimated from placement, clocks are ideal and hold is not repaired before the clock
tree. The offset SRAM has a typical view only, so paths through it are estimates.

Results
-------

=====  =====================================  ========  ========  =========  ======  ======  =====
run    change                                 WNS (ps)  TNS (ps)  hold (ps)  util.   cells   SLVT
=====  =====================================  ========  ========  =========  ======  ======  =====
1      speed script, 37.8 um wide              -95.7    -24,742     -13.9     53.4%   24,032  14.9%
2      delay-mapping script, 37.8 um wide      -10.2      n/a        n/a      62.7%   32,055   0.5%
3      delay-mapping script, 47.088 um wide    -16.7      -735       -7.4     49.9%   31,547   0.4%
4      scan_en setup untimed in the flow        -9.8      -126      -14.0     49.4%   31,111   0.3%
=====  =====================================  ========  ========  =========  ======  ======  =====

WNS and TNS are those of the functional mode (scan_en low), and run 1 counts the flow's own
scan_en paths too. Cells are placed cells without taps. Run 2 was read only for its
register-to-register paths and its area.

Long paths
----------

Run 1 missed by up to 96 ps in the Newton-Raphson multipliers of u_reciprocal and in the
anchor multipliers of u_anchor_out, at 27 to 30 levels of logic:

=============================================  =============================================  ======  ========
start                                          end                                            levels  slack
=============================================  =============================================  ======  ========
u_reciprocal.step[2]                           u_reciprocal.first_product[31]                  29     -95.7
u_reciprocal.delta[5]                          u_reciprocal.reciprocal[14]                     28     -95.5
u_reciprocal.reciprocal[15]                    u_anchor_out.product_high[42]                   27     -88.4
u_anchor_out.numerator[11]                     u_anchor_out.product_low[40]                    30     -78.2
=============================================  =============================================  ======  ========

The ABC script that maps for delay (ABC_AREA = 1) brings these to 22 to 25 levels, for 30%
more cell area. The column was widened from 37.8 to 47.088 um to keep 52% utilization. In
run 3 the worst paths are u_reciprocal.step[5] to part_product[27] (-16.7 ps, 22 levels),
u_reciprocal.reciprocal[11] to u_anchor_out.product_low[43] (-14.9 ps) and the rst_n fan-out
(-10.6 ps). Run 3 still timed the setup of scan_en, which both modes hold constant, and the
resizer spent its effort on that tree. With it untimed in the flow, run 4 ends at -9.8 ps in
u_reciprocal.step[5] to part_product[32] (25 levels). With each multiply split over two
pipeline stages in the RTL, the speed script and the 37.8 um column would serve again.

Not checked
-----------

- Routing and extracted timing.
- Hold, which is repaired after the clock tree. A clock tree run on run 4 placed 1,256 hold
  buffers and met hold, but setup fell to -94 ps, from rst_n into the enables of the clock
  gates in u_config. Their clock pins are 125 ps ahead of the registers' mean latency of
  363 ps, which also sets the input delays. Register-to-register paths fell to -43 ps.
