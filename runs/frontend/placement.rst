Front-end placement
===================

The front end is placed at the real 943 ps clock from its first run, at the slow corner with
all derates and uncertainty, with scan flops, clock gates and both scan chains in. Parasitics
are estimated from placement, clocks are ideal and hold is not repaired before the clock
tree. The offset SRAM has a typical view only, so paths through it are estimates.

Results
-------

=====  ===========================================  ========  ========  =========  ======  ======  ======  =====
run    change                                       WNS (ps)  TNS (ps)  hold (ps)  util.   synth.  placed  SLVT
=====  ===========================================  ========  ========  =========  ======  ======  ======  =====
1      speed script, 37.8 um wide                    -95.7    -24,742     -13.9     53.4%   n/a     24,032  14.9%
2      delay-mapping script, 37.8 um wide            -10.2      n/a        n/a      62.7%   30,257  32,055   0.5%
3      delay-mapping script, 47.088 um wide          -16.7      -735       -7.4     49.9%   30,257  31,547   0.4%
4      scan_en setup untimed in the flow              -9.8      -126      -14.0     49.4%   30,257  31,111   0.3%
5      sliced products, speed script, 37.8 um       (-85.5)    n/a        n/a       n/a    20,754    n/a     n/a
6      rounding in the anchor sum, 37.8 um           -55.4    -1,626      -14.1     53.7%   20,934  24,059  14.6%
7      operands a cycle ahead, 38.232 um wide        -84.9    -2,353      -14.0     53.6%   20,932  24,388  14.6%
8      as run 7, 37.8 um wide                      (-89.0)    n/a        n/a       n/a    20,932    n/a     n/a
9      run 7 RTL, delay-mapping script, 47.088 um    -6.5      -32.9      -14.4     45.7%   26,476  27,108   0.2%
10     as run 9, 41.472 um wide                      -0.8       -1.6      -14.1     51.6%   26,476  26,805   0.0%
=====  ===========================================  ========  ========  =========  ======  ======  ======  =====

WNS and TNS are those of the functional mode (scan_en low), and run 1 counts the flow's own
scan_en paths too. Placed cells leave out the taps. Run 2 was read only for its
register-to-register paths and its area. Runs 5 and 8 were stopped in timing repair, and
the figure in parentheses is the last that repair printed.

Runs 1 to 4
-----------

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

The ABC script that maps for delay (ABC_AREA = 1) brought these to 22 to 25 levels for 30%
more cell area, and the column was widened to 47.088 um to keep 52% utilization. Run 4 ended
at -9.8 ps in u_reciprocal.step[5] to part_product[32]. A clock tree on run 4 then missed by
94 ps from rst_n into the enables of the clock gates in u_config, whose clock pins sit about
125 ps ahead of the registers.

Run 5: products cut into slices
-------------------------------

Every multiply now takes registered operands only. The reciprocal forms each of its four
products in two cycles, one slice of the narrow operand per cycle, high slice first, and adds
the first slice's product as an accumulator row in the second cycle. The anchor products are
cut into four slices of six bits of the reciprocal and added in the next stage. The
reciprocal takes ten cycles instead of nine. A first version that added the slices in a
stage of their own took fourteen, and it held the anchor bus back enough that the lanes
waited for anchors (frame_cycles 306,919 in the workload run with 400 cycles of memory
latency and interleaving, against 262,221), so the accumulator form was kept.

The logic now runs on a registered copy of rst_n, so every clock-gate enable comes from
registers. The configuration bus flops and ing_ready keep the port reset.

The floorplan's repair stopped improving at -85.5 ps::

    2118* | 0 | 1512 | 0 | 0 | 573 | +0.6% | -85.460 | -28588.2 | -22802.9 | 577 | u_anchor_out.g_footprint\[1\].low_wide\[7\]$_DFFE_PP_/D

The path ran from u_anchor_out.quotient through the rounding increment, the saturation and
the comparison with the lane row extremes, and ABC had built the increment and the
comparator as ripple chains (ten OR gates and eleven MAJ gates in a row). We moved the
rounding half into the anchor sum as a fifth row, so the last stage only saturates. A
tighter ABC target (ABC_CLOCK_PERIOD_IN_PS of 700 and 550) gave the same netlist, so the
clock period stays there.

Run 6: rounding in the sum
--------------------------

Run 6 met the rounding paths (u_anchor_out.lane_high at -0.3 ps) and ended at -55.4 ps::

    Startpoint: u_reciprocal.reciprocal[16]$_DFFE_PP_
    Endpoint: u_anchor_out.slice_product[2][36]$_DFF_P_
             -55.36   slack (VIOLATED)
    Startpoint: u_homography.coordinate_valid$_SDFF_PN0_
    Endpoint: u_reciprocal.reciprocal[5]$_DFFE_PP_
             -48.41   slack (VIOLATED)

The second path starts at coordinate_valid because synthesis merged it with the reciprocal's
step[8], so one flop drove the numerator select and both selects of the last product through
five buffers. The numerator steppers in u_homography followed at -38 ps, with the four-way
operand select in front of their 44-bit adder. We gave the last product a phase flop of its
own and chose the stepper operands a cycle ahead into registers.

Run 7: operands a cycle ahead
-----------------------------

The synthesized area rose to 2,643 um2 with the new registers, and the column was widened to
38.232 um for it. The steppers came to -6 ps, but the multiplier paths got slower after
placement (u_anchor_out.slice_product at -84.9 ps, u_reciprocal.p0_inverse at -83.3 ps,
u_anchor_out.unsaturated at -69.3 ps)::

    Startpoint: u_reciprocal.reciprocal[19]$_DFFE_PP_
    Endpoint: u_anchor_out.slice_product[3][36]$_DFF_P_
             -84.90   slack (VIOLATED)
    Startpoint: u_reciprocal.seed_part[2]$_DFF_P_
    Endpoint: u_reciprocal.p0_inverse[23]$_DFFE_PP_
             -83.26   slack (VIOLATED)

Run 8: 37.8 um wide
-------------------

To tell the width from the RTL, run 7 was repeated on the 37.8 um column of run 6. Timing
repair after global placement stood at -89.0 ps on the same endpoint, where run 6 had stood
at -51 ps, so the slower multipliers come with the new registers of run 7 and not with the
wider column::

    1760* | 5 | 1003 | 199 | 7 | 419 | +0.7% | -89.008 | -10018.7 | -11780.6 | 337 | u_anchor_out.slice_product\[3\]\[36\]$_DFF_P_/D

The database of run 7 is the current one, and its views were written for the top. It still
misses setup by 85 ps. The next step is to keep the stepper operands of
run 7 and cut the anchor products into registered slices of four bits, or to take back the
stepper change and accept its -38 ps.

Not checked
-----------

- Routing and extracted timing.
- Hold, which is repaired after the clock tree. No clock tree was run on these databases, so
  the clock-gate enables, which now come from registers, are not yet timed against the gates'
  early clock pins.
- The workload run with 400 cycles of memory latency and interleaving misses the frame limit
  (frame_cycles 301,079) with this front end and 300,383 with the previous one, since the
  lane moved to SUBPIXEL_BITS = 7. The lanes then wait for anchors. It is not one of the
  design's bench runs.

Runs 9 and 10
-------------

The pipelined RTL of run 7 missed by 85 ps with the speed script, on the anchor slice products
(``u_anchor_out.slice_product``), ``p0_inverse`` and the unsaturated coordinate sum. The
delay-mapping script (ABC_AREA = 1) that brought the old RTL to -9.8 ps in run 4 brings the new
RTL to -6.5 ps (run 9), with 27,108 placed cells against run 4's 31,111, because the
multipliers are now cut into slices. At 47.088 um that fills 45.7% of the core. Run 10 sizes the
column from run 9's placed area for 52% and lands at 51.6%, with the worst path at -0.8 ps
(``u_reciprocal.p1_low`` to ``u_reciprocal.reciprocal``) and -1.6 ps in all. Both are well inside
the -47 ps that placement may leave. Hold is not repaired before the clock tree.
