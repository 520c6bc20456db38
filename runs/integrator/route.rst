Top-level clock tree and routing
================================

Run 7 takes the top from the fixed outline through its own clock tree and global routing on M2
to M7, and was stopped in detailed routing. Run 8 repeats placement, the tree and global routing
with the scan chains ordered by clock gate. Setup is read at the slow corner and hold at the fast
corner, with the derates and uncertainty of the functional constraints. The partitions are timed by
their views, and the views of this run are stand-ins (see the last section), so every figure
here is an estimate.

Outline
-------

The partitions are final in size (lane 188.892 x 88.83 um, front end 41.472 x 189.54 um), so
the die width is set from them with a 46.0 um east column, as config.mk derives. The width is
rounded up to a multiple of 0.432 um, which keeps the die edge on the site grid and on the
partitions' 0.144 um pin grid. The floorplan script prints the result::

   [INFO FLW-0011] die 491.616 x 230.040 um, south band 23.004 um, east column 46.188 um

============  ==================  ==================
quantity      run 6               run 7
============  ==================  ==================
die           480.24 x 230.04 um  491.616 x 230.04 um
south band    23.004 um           23.004 um
east column   34.88 um            46.188 um
============  ==================  ==================

Every west and east pin stays in the northern nine tenths and the south pins keep their order.
Placement on the new outline gives +13.0 ps of setup at the slow corner and +0.55 ps of hold at
the fast corner with ideal clocks, against +36.0 and +0.6 ps in run 6. The longer wires from the
south pins and the spine to the wider east column take the difference.

Power grid and bumps
--------------------

This section describes the grid of runs 7 to 16. From run 19 on the grid is the one of
runs/integrator/power.rst (M8 and M9 every 5.4 um, denser M6 over the partitions).

M8 and M9 straps (1.6 um) of each net now repeat every 10.8 um instead of 21.6 um, so that a
16 um bump always covers at least one strap of its own net. flow/integrator/bump_map.tcl finds
the M9 straps in the floorplan database and writes flow/integrator/bumps.toml, which sign-off
includes as its power sources. The bumps stand on a 36 um checkerboard, centred in the northern
nine tenths so that all of them survive the late change, and each feeds five points along every
strap of its net under the pad::

   [INFO FLW-0032] 42 VDD and 42 VSS bumps, 270 and 285 source points

Clock tree
----------

The partitions' clock pins are taken off the clock net before the tree (cts_pre.tcl), so that
the builder clocks only the top's registers and clock gates. After the tree,
clock_partitions.tcl gives the partitions a branch of their own: a root buffer, one buffer
between the lanes for the four lane leaves, and a leaf buffer outside each clock pin. Each
partition's latency is the midpoint of the shortest and longest clock tree path in its slow
Liberty, and its pin must arrive that much ahead of the top registers' mean.

The first version delayed the register tree with a chain and then padded each leaf with a chain
of assumed 14 ps buffers. The placed front-end view gave its clock pin 813 fF, so its branch
arrived late, the register tree got 21 delay buffers (mean 1,042 ps) and the lanes still ended
283 ps early::

   [INFO FLW-0053] top registers' mean clock arrival 1042.1 ps at the slow corner, 21 buffers of delay ahead of their tree
   [INFO FLW-0054] u_lane_0/clk at 553.9 ps, latency 204.6 ps, registers -283.5 ps from the top's mean

The run was stopped. The script now looks for the latest buffer output of the register tree that
leaves no partition late, moves the partition root there, and pads early partitions with a chain
whose step is measured after each try. In run 7 the search ended back on the port net, so the
lanes were padded by chains alone. All five partitions land within 14 ps::

   [INFO FLW-0053] top registers' mean clock arrival 542.4 ps at the slow corner, partition root on clk
   [INFO FLW-0054] u_frontend/clk at 550.4 ps, latency 0.0 ps, registers +8.0 ps from the top's mean
   [INFO FLW-0054] u_lane_0/clk at 324.3 ps, latency 204.6 ps, registers -13.5 ps from the top's mean

The top's own tree is deep. The builder keeps the 143 clock gates on a tree of their own,
balances it against the free registers with delay buffers, and builds a tree below each gate,
so the registers' mean arrival is 542 ps at the slow corner. Three builder settings were tried
on the placed database (BUFx12 only with -balance_levels, the same with 50 um buffer spacing
and 40 um clusters, and -no_insertion_delay). None brought the worst hold skew at the fast
corner below 158 ps. In the paths we read, the free branch is bound by long leaf wires and the
gated one by cells, so the two part at the fast corner. We kept BUFx12 with -balance_levels.

Two constraint problems showed once the clocks were real:

- scan_en carries the tree's whole insertion delay into the 943 ps bound between clk and
  apb_clk, and repair worked on 8,000 scan enable pins at -335 ps. In the flow alone, where
  scan_en is free, its setup paths are now false. Sign-off holds it low by case analysis and
  never reads that exception.
- Hold repair at 15 ps margin stopped on the buffer limit after 6,302 buffers (RSZ-0060). The
  margin is now 8 ps, which covers the 4 to 6 ps that flat timing adds, and repair may use up to
  40% buffers.

Repair after the tree then inserts 8,612 hold buffers, nearly all on scan shift paths between
the gated and the free branches.

Scan chains by clock gate
-------------------------

The hold buffers of run 7 sit on scan shift paths, because chain 10 was stitched by location
alone and so stepped between the branches of different clock gates at almost every flop. The
stitching script now keeps the flops of one clock gate together (85 groups on clk, 60 on
apb_clk) and snakes each group from north to south. Run 8 places and builds the tree again with
that order and nothing else changed::

   [INFO FLW-0922] scan: chain 10 holds 8231 clk flops in 85 clock gate groups
   [INFO FLW-0053] top registers' mean clock arrival 564.7 ps at the slow corner, partition root on net8289
   [INFO FLW-0054] u_frontend/clk at 552.2 ps, latency 0.0 ps, registers -12.5 ps from the top's mean
   [INFO FLW-0054] u_lane_0/clk at 363.6 ps, latency 204.6 ps, registers +3.5 ps from the top's mean

=======================================  =======  =======
after the tree                           run 7    run 8
=======================================  =======  =======
hold endpoints before repair (8 ps)      5,730    826
worst hold before repair (ps)            -98.2    -78.9
hold buffers inserted                    8,612    2,270
setup endpoints left (clock gates)       1        5
=======================================  =======  =======

The worst hold paths are now the AXI read data inputs into u_r_slice.skid_data, whose registers
are clocked about 80 ps after the mean at the fast corner. The partition root moved to a tap of
the register tree this time, and all partitions land within 13 ps.

Global routing of run 8 needs 10 extra iterations instead of 30 and ends with no overflow and
578,404 um of wire. Repair leaves nine clock gate enables short by up to 22.7 ps and needs only
76 more hold buffers::

   final |       5 |     214 |       26 |      0 |    21 |    +0.0% |  -22.688 |    -1102.6 |      -68.7 |      9 | u_mover.g_lane\[0\].u_fill.u_output_gate.u_cell/ENA
   [INFO RSZ-0032] Inserted 76 hold buffers.

Run 8 was not taken into detailed routing, because it could not have ended before sign-off.

Routing
-------

Global routing on M2 to M7 needs 30 extra iterations and ends with no overflow, 557,038 um of
wire and 11.3% of the derated tracks in use. Repair at global route leaves clock gate enables
short and inserts 1,712 more hold buffers::

   final |      10 |     388 |       30 |      0 |    24 |    +0.0% | -159.668 |    -1110.2 |    -1934.5 |     32 | u_r_slice.u_main_gate.u_cell/ENA
   [INFO RSZ-0032] Inserted 1712 hold buffers.

Every setup miss ends on the enable of a clock gate. The gates sit high in the tree, about 250 ps
ahead of the registers whose state drives their enables, and the AXI slices' gates take their
enables from input ports whose budget counts from the registers' mean.

Detailed routing was stopped 21 minutes into its first iteration, at 20% of the die, because
at that pace it could not end in time for sign-off. It was slowing down in the east column, which
holds the top's logic and all 10,324 hold buffers::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 237 violations.

Clock arrivals
--------------

On the globally routed database of run 7, with placement parasitics and one corner a session,
the lanes' registers stay within 9 ps of the top registers' mean at both corners. The front
end's stand-in view has no latency, so its row shows the branch alone.

==========  ============  ========  ==========  ========  ==========
partition   latency SS    pin SS    registers   pin FF    registers
            (ps)          (ps)      SS (ps)     (ps)      FF (ps)
==========  ============  ========  ==========  ========  ==========
u_lane_0    204.6         424.3     -1.7        308.5     +8.7
u_lane_3    204.6         422.8     -3.2        307.2     +7.4
u_frontend  0             625.4     -5.2        405.7     -34.5
==========  ============  ========  ==========  ========  ==========

The top registers' mean is 630.6 ps at the slow corner and 440.2 ps at the fast corner with the
platform's clock wire model, and 542.4 ps with clock wires on M5 as the tree was built. The lane's
fast latency is 140.4 ps. The registers column is pin arrival plus latency minus the mean.

Checks
------

The floorplan check passes on the placed databases of runs 7 and 8 (FLOORPLAN PASS, all 8,711
scan flops on 12 chains, no chain on a synchronizer stage, west and east pins in the northern
nine tenths). The early sign-off run on the globally routed database of each run passes every
check that it makes (run 7 shown)::

   PASS  constrained  19 of 19 items passed, 102 s
   PASS  exceptions   3 of 3 items passed, 102 s
   PASS  sdc          21 of 21 items passed, 103 s
   SIGNOFF PARTIAL integrator (not signed off): 5 passed

With the front end's placed view in its place, sdc failed on the 10% derate of a typical-only
view, because that view's typical Liberty was a copy of its slow one. The early run above uses
the front end's routed views.

Results
-------

============  ========  ========  =====  ========  =====  ======  =====  ======
stage         WNS (ps)  TNS (ps)  hold   overflow  DRC    cells   area   hold
                                  (ps)                            (um2)  bufs
============  ========  ========  =====  ========  =====  ======  =====  ======
placed        +13.0     0         +0.55                   25,957  4,781  0
clock tree    n/a       n/a       +8.0                                   8,612
global route  -159.8    -1,952    -1.5   0                38,509  5,933  10,324
run 8 placed  +13.1     0         +0.6                    26,106  4,794  0
run 8 tree    n/a       n/a       +8.0                                   2,270
run 8 global  -22.8     -75.7     +8.1   0                30,699  5,360  2,346
============  ========  ========  =====  ========  =====  ======  =====  ======

Setup is at the slow corner and hold at the fast corner, each from the flow's own report at that
stage. The clock tree stage has no report after repair. Its setup repair started at -271.4 ps on
clock gate enables and ended with one of them still failing, and its hold figure is repair's
last. Cells and area leave out the 3,651 taps and the partitions. Hold buffers are counted from
the start of each run.

Run 9: final partition views
----------------------------

Run 9 starts again from synthesis on the frozen RTL, with the signed-off lane (lane run 9) and
front end (front-end run 12) as views, and the flow of run 8. Synthesis gives 22,659 cells and
placement 23,217 without taps (4,695 um2), and the clock tree with its repair brings it to
27,783 (5,247 um2). The views' clock latencies are 171.5 ps for
the lane and 212.3 ps for the front end, against the 204.6 ps and 0 of the stand-ins. With them
the partition branch lands late::

   [INFO FLW-0053] top registers' mean clock arrival 538.9 ps at the slow corner, partition root on delaynet_35_clk
   [INFO FLW-0054] u_frontend/clk at 406.8 ps, latency 212.3 ps, registers +80.2 ps from the top's mean
   [INFO FLW-0054] u_lane_0/clk at 419.4 ps, latency 171.5 ps, registers +52.1 ps from the top's mean

clock_partitions.tcl chooses the tap from the branch delay measured before the move, and then
pads early partitions with delay chains. It has no step for a branch that arrives late after
the root buffer is moved, and it reports the miss without stopping. Repair after the tree then
leaves both checks short::

    final |       3 |     200 |       14 |      0 |    21 |    +0.0% |  -66.213 |    -1111.9 |     -334.1 |      7 | u_mover.g_lane\[0\].u_fill.requests\[5\]$_SDFF_PP0_/D
    final |       0 |    2444 |            0 |    +0.2% | -26.721 | -641.409 | u_frontend/ing_valid
   [INFO RSZ-0032] Inserted 2444 hold buffers.

The hold misses are the top's registers that drive partition inputs, since the partitions'
registers now sample 52 to 80 ps after them. The branch must be rebuilt so that the root is
taken from a tap early enough for the latest partition after the move, with the others padded,
before this run can go further.

Global routing ends with no overflow, 12.0% of the tracks in use and 589,734 um of wire. Setup
repair there ends at -156.3 ps on the AXI read slice's clock gate, and hold repair stalls at
-33.2 ps on the front end's ingress inputs, whose registers sample after the top's::

    final |      86 |     287 |       34 |      2 |    43 |    -0.0% | -156.278 |    -1190.2 |    -1275.5 |     23 | u_r_slice.u_main_gate.u_cell/ENA
     1200 |       0 |     580 |            0 |    +0.1% | -33.229 | -1835.558 | u_frontend/ing_data[52]

The run was stopped in that hold repair, since buffers cannot make up a clock that is 80 ps
late, and it was not taken to detailed routing.

Runs 10 to 12: the top's clock rebuilt
--------------------------------------

Runs 10 to 12 start from the placed database of run 9 and change only the clock scripts that
run after the tree.

Leaves. The builder balances the register tree by levels, not delays. On run 9's tree the
leaves of the free registers nearest the root, in the south band, drove their registers 80 to
100 ps before those at the far end of the east column, and that skew set the worst setup path
(-68.2 ps from u_fill.in_flight[5] to u_fill.requests[5]: launched at 600 ps, captured at 439 ps).
clock_leaves.tcl pads each leaf buffer or clock gate that drives only registers, and whose
output arrives more than 12 ps before the registers' 80th percentile, with delay buffers ahead
of its input, sized in two passes from the step each chain measured::

   [INFO FLW-0060] 495 of 911 clock leaves padded with 723 buffers to 589.2 ps; leaves now 572.1 to 641.3 ps at the slow corner

Partitions. clock_partitions.tcl now hangs each group (the four lanes, and the front end) on a
tap of its own, reached by a repeated trunk (a buffer at the start and every 60 um), walks to
earlier taps while the group is late, and pads it with delay buffers for the smallest miss at
either corner. The last buffer's size is chosen from five to trim the step. The partitions'
latency shrinks from the slow to the fast corner about as the top's tree does (lane 171.5 to
109.3 ps, front end 212.3 to 132.6 ps, top mean 559 to 357 ps), so both corners can be met
together.

Run 10 fed the four lane leaves from one spine buffer with four unrepeated 100 um wires. After
the tree the lanes were within 17 ps on placement parasitics, but global routing gave those
wires (74 fF) about 150 ps where placement estimated 60, and the lanes' registers then sampled
81 to 96 ps after the top's mean (467 and 452 ps at the pins against 371 planned; top mean
570.5 ps, registers' 5th to 95th percentile 550 to 604 ps). The lane leaves now hang on one
branch buffer for each column of lanes, fed from the spine through repeated trunks. Run 12
places them so::

   [INFO FLW-0053] top registers' mean clock arrival 560.3 ps at the slow and 357.4 ps at the fast corner
   [INFO FLW-0054] u_frontend/clk slow: pin 347.7 ps, latency 212.3 ps, registers -0.3 ps; fast: pin 211.0 ps, latency 132.6 ps, registers -13.8 ps from the top's mean
   [INFO FLW-0054] u_lane_0/clk slow: pin 390.7 ps, latency 171.5 ps, registers +1.9 ps; fast: pin 250.9 ps, latency 109.3 ps, registers +2.8 ps from the top's mean

Clock gates. A gate is clocked about 100 ps before its registers, so its enable has that
much less time. clock_gate_skew.tcl runs after repair and delays the clock of each gate whose
enable is still short, by a chain of buffers ahead of its clock pin, as far as the setup slack
of the paths from the gate's registers allows; repair then runs again for hold. In run 12 the
AXI read slice's two gates took three buffers each::

   [INFO FLW-0062] u_r_slice.u_main_gate.u_cell: enable -55.5 ps, 3 buffers ahead of its clock, enable now 20.4 ps, its registers' paths 174.6 ps
   [INFO FLW-0062] u_r_slice.u_skid_gate.u_cell: enable -40.6 ps, 3 buffers ahead of its clock, enable now 33.4 ps, its registers' paths 619.9 ps
       final |       0 |       0 |        0 |      0 |     1 |    +0.0% |    5.025 |    -1063.9 |        0.0 |      0 | clone_1_u_mover.g_lane\[1\].u_drain.u_tag_gate.u_cell/ENA
       final |       0 |    1325 |            0 |    +0.1% |   8.024 |   0.000 | u_mover.g_lane[0].u_fill.read_address[1]$_DFF_P_/SI

=======================================  ==========  ==========  ==========
after the tree and its repair            run 9       run 10      run 12
=======================================  ==========  ==========  ==========
setup WNS (ps, flow report)              -66.2       -35.6       +5.0
hold WNS (ps, flow report)               -26.7       +8.0        +8.0
hold buffers                             2,444       2,234       3,542
=======================================  ==========  ==========  ==========

Global routing of run 10 ended with no overflow (12.3% of the tracks, 600,691 um) and setup at
-198.1 ps, 17 endpoints, all on paths from the late lanes or into the front end's ingress
pins; hold was met with 449 more buffers.

Ingress ports. The ingress ports on the west edge face the front end's pins 1.15 um away, but
each port needs a buffer, and with the front end against the core's edge the buffers stood east
of it. Every ingress net crossed the front end twice: in run 10, 197 ps from ing_data[1] to the
front end's pin at the slow corner (setup -55.9 ps there). The floorplan now leaves a column of
rows 4.032 um wide between the core's edge and the front end for the port buffers, taken from the
channel between the front end and the lanes (now 7.920 um), so that the lanes, the east column and
the outline keep their places. Run 13 places the top again with it.

Run 13: placed again with the port column
-----------------------------------------

Run 13 repeats floorplan, placement, the tree and global routing from run 9's netlist with
the port column and the clock scripts of run 12. The front end stands at (5.184, 31.344) and the
lanes where they were::

   [INFO FLW-0010] u_frontend R0 at (5.184, 31.344) to (46.656, 220.884)
   [INFO FLW-0010] u_lane_0 R0 at (54.576, 132.150) to (243.468, 220.980)

Placement ends at +5.7 ps of setup and +0.57 ps of hold with ideal clocks (flow metrics). After
the tree::

   [INFO FLW-0060] 704 of 907 clock leaves padded with 1088 buffers to 622.4 ps; leaves now 611.2 to 689.0 ps at the slow corner
   [INFO FLW-0053] top registers' mean clock arrival 594.3 ps at the slow and 376.1 ps at the fast corner
   [INFO FLW-0054] u_frontend/clk slow: pin 385.0 ps, latency 212.3 ps, registers +3.0 ps; fast: pin 232.5 ps, latency 132.6 ps, registers -10.9 ps from the top's mean
   [INFO FLW-0054] u_lane_0/clk slow: pin 422.2 ps, latency 171.5 ps, registers -0.5 ps; fast: pin 269.3 ps, latency 109.3 ps, registers +2.5 ps from the top's mean
   [INFO FLW-0062] u_r_slice.u_main_gate.u_cell: enable -68.0 ps, 4 buffers ahead of its clock, enable now 29.3 ps, its registers' paths 238.8 ps
   [INFO FLW-0063] 3 clock gates delayed for their enables
       final |       0 |       1 |        0 |      0 |     1 |    +0.0% |    5.624 |    -1104.1 |        0.0 |      0 | clone_1_u_mover.g_lane\[1\].u_drain.u_tag_gate.u_cell/ENA

Global routing needs no extra iterations (4 minutes, against 22 extra iterations and 24 minutes in run 12) and ends with no
overflow, 11.85% of the tracks and 582,738 um of wire. Repair leaves two clock gate enables of
lane 1's fill slots short, and hold is met::

       final |       9 |      29 |        2 |      0 |     6 |    -0.0% |   -7.947 |    -1131.9 |      -13.3 |      2 | u_mover.g_lane\[1\].u_fill.g_slot\[0\].u_gate.u_cell/ENA
       final |       0 |     652 |            0 |    +0.1% |   8.022 |   0.000 | u_mover.written_through[96]$_SDFF_PN1_/D

On the global-route parasitics the top registers' mean is 610.9 ps (slow) and 385.0 ps (fast),
their 5th to 95th percentile 578 to 674 ps, the lanes' registers +10 ps from the mean and the
front end's 0 ps at the slow corner.

=====================================  ==========  ==========  ==========
global route                           run 10      run 12      run 13
=====================================  ==========  ==========  ==========
setup WNS (ps, flow report)            -198.1      -92.0       -7.9
violating endpoints                    17          22          2
hold WNS (ps)                          +8.0        +8.0        +8.0
overflow                               0           0           0
extra iterations                       19          22          0
=====================================  ==========  ==========  ==========

Run 12 was not routed further, since its worst paths were the ingress nets that the port column
shortens. Run 13 went on to detailed routing with 11 threads.

Detailed routing of run 13 (11 threads) took 60 minutes for its first pass and left 20,463
violations, nearly all on M2 to M4, with 511,025 um of wire (M2 121,833 um, M3 123,613 um, M4
131,611 um, M5 to M7 133,966 um)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0    871      0    279      0    237      0     30      0     11      0      3
   Metal Spacing      141    539      0   1113      0    768      0    204      0    106      0     20
   Short                0   2109    127    830     24    597     32    109      7    105      2     14
   eolKeepOut           0   4386      0   1009      0   1230      0    153      0     50      0      9

Its second pass stood at 11,449 violations at 70% of the die after 50 minutes, and the run was
stopped there: at that pace it could not have ended, and been extracted and signed off, within
the session.

Run 14: less of the low layers
------------------------------

Global routing had used 23% of M2's derated tracks and 3 to 9% of M5 to M7's, on the platform's
flat derate of a quarter. Run 14 repeats global routing from run 13's tree with adjustments of
0.6 on M2, 0.45 on M3, 0.35 on M4 and 0.15 on M5 to M7 (flow/integrator/pre_global_route.tcl).
M2's demand falls from 236,203 to 131,834 tracks and M3's from 233,188 to 174,242, and M5 to M7
take the difference; the wire grows from 582,738 to 631,912 um. Routing needs 13 extra
iterations and ends with no overflow. Repair starts at -80.1 ps on 63 endpoints and ends with
setup and hold met::

       final |      48 |      63 |        9 |      1 |     6 |    -0.0% |    5.248 |    -1150.5 |        0.0 |      0 | u_w_slice.u_main_gate.u_cell/ENA
       final |       0 |       2 |            0 |    +0.0% |   7.418 |   0.000 | u_mover.g_lane[1].u_drain.g_slot[1].g_word[2].value[24]$_DFF_P_/SI

Run 14 then went into detailed routing with 14 threads. Its first pass, against run 13's at the
same share of the die (the router's own counts)::

   ==========  ==========================  ==========================
   share       run 13 (11 threads)         run 14 (14 threads)
   ==========  ==========================  ==========================
   30%         5,467 (7.1 min)             3,356 (5.3 min)
   50%         5,579 (19.5 min)            3,451 (13.2 min)
   70%         10,673 (27.5 min)           6,163 (18.6 min)
   80%         13,434 (39.5 min)           7,972 (27.9 min)
   ==========  ==========================  ==========================

That first attempt ended with the session. Detailed routing of run 14 was started again from
its global-route database with 14 threads. Its passes (the router's counts and times)::

   ==========  ====================  ==========  ==========================
   iteration   violations after it   elapsed     note
   ==========  ====================  ==========  ==========================
   0           14,465                54 min      run 13: 20,463 in 60 min
   1           2,373                 105 min
   2           1,805                 46 min
   3           91                    37 min
   4           30                    55 min      guide-tile pass
   5           19                    29 min      guide-tile pass
   6           19                    26 min      guide-tile pass
   7           0                     74 min      stubborn-tile pass
   ==========  ====================  ==========  ==========================

After the first pass the violations stood on M2 (eolKeepOut 2,703, recheck 2,379, short 679),
M3 and M4; after the third, 438 of 1,805 were eolKeepOut on M2. From the fourth pass on, most
of each pass runs on one thread (about 90% of one core), waiting for a few windows with
violations, so the router's time no longer falls with its count. Detailed routing ended with
no violation after 7 hours 7 minutes (7 hours 11 minutes with pin access and the database),
with 545,258 um of wire (M2 72,915 um, M3 102,421, M4 132,406, M5 62,346, M6 112,770, M7
62,396) and 406,753 vias, at a peak of 25 GB. Fill, the flow's final report and the merged
GDS followed (6 minutes for the report). The flow's final report (runs/integrator/final_r14.txt,
the flow's own extraction, one SPEF for both corners) reads:

- setup WNS -74.4 ps and TNS -900.8 ps: the worst path runs from axi_rdata[105] through eight
  BUFx2 hold buffers, two of them driving 10.8 and 12.0 fF of routed wire, into the read
  slice's register u_r_slice.out_data[105];
- hold -57.9 ps at the slow corner, from u_lane_2's band_fill_pair[2] (the lane's clock pin at
  283.3 ps, its output at 599.6 ps) to u_mover.g_lane[2].u_fill.pair_seen[2], clocked at
  659.7 ps;
- 110 pins over the SDC's 320 ps slew limit (the worst 422.8 ps, on placement buffers of the
  mover), no capacitance or fanout violation.

At global route the same database met setup (+5.2 ps) and hold (+7.4 ps, flow reports), so
routing costs the top about 80 ps of setup and 65 ps of hold on these paths. The layout
picture of the routed top is runs/integrator/6_final.png (cells and fill, from the DEF of the
final database). The first ECO round (scripts/eco.sh integrator r14 eco1, with repair_design added
ahead of repair) was the stage's first run. Its own extraction (one model for both corners)
read setup -24.0 ps and hold -89.4 ps before repair; setup repair ended at -11.3 ps on
ing_ready, and hold repair inserted 10 buffers and stopped at -53.9 ps on
u_control.cfg_data[9] with 1,026 endpoints short. 31,575 unchanged cells were held in
legalization and 626 nets lost their wires. Incremental global routing then stopped with
GRT-0116 (congestion): the round's session had not applied the flow's layer adjustments, so it
wrote no database. The stage now sources pre_global_route.tcl ahead of incremental routing,
and a second round from run 14 (moved to the base variant) stopped in the same place with the
same error, so the congestion that incremental routing reads is not the adjustments alone. The
stage has still not written a database.

Sign-off on run 14, each group with --only and its own folder: the layout group passes
placement and grid, and its power and ir checks stop in Yosys on the final netlist ("Cannot
add cell clock_delay_lanes_0 because a signal with the same name was already created"). The
project's clock scripts (clock_partitions.tcl, clock_leaves.tcl, clock_gate_skew.tcl) created
each added buffer and its output net under one name, which OpenDB allows and Verilog does not.
The scripts now name the net NAME_out; run 14's database keeps the old names, and its nets
must be renamed before its netlist is written again. The first checks of the timing group
(build/signoff/integrator-timing) read, on sign-off's own extraction with the partitions'
Liberty views:

- slack: setup/func/SS -45.1 ps (axi_rdata[105] to u_r_slice.out_data[105], 13 endpoints,
  206.5 ps in all); hold/func/FF -54.3 ps (u_lane_2/band_fill_pair[2] to
  u_mover.g_lane[2].u_fill.pair_seen[2], 677 endpoints), hold at SS -57.9 ps (47 endpoints)
  and TT -55.6 ps (212); the shift mode's hold the same; 23 of 30 items pass;
- electrical: 110, 29 and 45 pins over the 320 ps slew limit at SS, TT and FF, in both modes;
- parasitics: 1,108 of 32,084 loaded nets without full parasitics at each corner, the first
  named being leafpad_* nets of the clock scripts (the name clash is the likely cause; not
  yet shown);
- corners: pass.

Those runs were stopped. flow/integrator/rename_nets.tcl then renamed the 1,127 nets of run
14's 6_final.odb that shared a buffer's name to NAME_out (the database before it is kept outside
the repository), and the timing and layout groups were run again
(build/signoff/integrator-timing2, -layout2):

- parasitics: pass at all three corners, so the 1,108 nets were the name clash;
- slack: setup/func/SS -42.0 ps (axi_rdata[105] to u_r_slice.out_data[105], 13 endpoints,
  161 ps in all); hold/func/FF -13.3 ps (u_aw_slice.out_data[27] to u_w_slice.out_data[8]/SI,
  133 endpoints, 274.6 ps in all); hold at SS -0.5 ps (2 endpoints) and TT -4.0 ps (1); the
  shift mode's hold the same; 23 of 30 items pass. The earlier hold figures (-54 to -58 ps)
  came from clock nets without parasitics;
- electrical: the slew misses are unchanged (110, 29 and 45 pins at SS, TT and FF);
- corners, sdc, constrained and exceptions: pass;
- clocks: port skew at SS 84.8 ps against 47.15 ps (523 of 853 port registers over, the
  worst u_r_slice.out_data[171] at 646.3 ps against a mean of 561.5 ps), at TT 57.5 ps (89);
- layout group: placement, grid, macros and power pass; routing has one Corner_Spacing
  violation on M4 at (488.0, 70.7) um, between _01517_ and net7488 in the east-edge strip;
  antenna is not applicable (the kit has no antenna rules); ir fails with 4.51% on VDD and
  4.89% on VSS against 2%, the worst at (28.5, 122.3) um inside the front end.

The function, logic, decks (DRC, LVS) and project groups were not run on run 14. Run 14 is not
signed off.

The router's report after its sixth pass (runs/integrator/route_drc_r14.txt) puts all
19 violations in the east column: 14 at x 458.8 to 469.5 um, y 143.3 to 168.4 um, among the
tile mover's drain-slot clock gates (the gated clocks of u_mover.g_lane[0] and [2], their
tree nets on M3 to M5 against signal nets), one at (476.6, 167.4) and two at (487.3, 97.7)
on M3 beside a VSS strap. The cell area of the global-route database, counted in 10 um bins
(taps and fill left out, read by an ad-hoc OpenROAD script), is highest in just these places:
0.86 to 0.90 of the bin along the east edge at y 40 to 100 um (the AXI register slices at their
pins), 0.86 at x 470 to 480, y 130 to 140, and 0.74 to 0.81 around x 450 to 470, y 130 to 170,
against the placement's target density of 0.55. The same bins read 0.54 to 0.59 after global
and detailed placement (3_3_place_gp and 3_place of run 14) and 0.76 to 0.90 after the clock
tree step (4_cts), so the clock tree and its repair pack them. In the east-edge strip (x 480 to
490 um, y 40 to 100 um) that step left 2,275 hold buffers (BUFx2, 166 um2) before the
AXI read-channel slice's registers, about nine for each input; among the mover's drain slots
(x 450 to 480 um, y 130 to 170 um) 1,455 scan flops, 251 leaf delay buffers and the gated
clocks' own trees.

Run 15: delay cells for hold
----------------------------

The flow's list of cells not to use bars every cell with xp in its name, and with it the
delay cells HB1xp67 to HB4xp67. Run 15 repeats the clock tree step from run 14's placement
with those four cells free (the other xp cells stay barred; make's command line names the
list). Against run 14's clock tree (the same as run 13's), from the flow's repair reports and
a count of the databases:

=====================================  ==============  ==============
after the clock tree step              run 14          run 15
=====================================  ==============  ==============
hold cells                             4,676 (341 um2) 2,258 (231 um2)
cells, without taps                    31,109          28,659
cell area, without taps                5,526.9 um2     5,412.4 um2
setup WNS at SS                        +5.6 ps         -10.0 ps
hold WNS at FF                         +8.0 ps         +5.4 ps
densest 10 um bin in the east column   0.90            0.82
east-edge strip, hold cells            2,275 BUFx2     841 HB4xp67
=====================================  ==============  ==============

The delay cells halve the hold cells and their area, and the east edge's densest bin falls from
0.90 to 0.78; the mover's bins fall less (0.86 to 0.82). Setup after the tree is 15.6 ps worse
(two paths into u_mover.g_lane[0].u_fill.requests), and hold stops at +5.4 ps on an ingress
pin of the front end, short of the 8 ps margin. Run 15 was not routed. The AXI slices' hold
buffers come from the input budgets' zero minimum at the clock's mean arrival against
registers whose clock arrives later; an earlier clock for those registers, within the clocks
check's window, would cut them further and has not been tried.

Run 14: whole sign-off
----------------------

The whole configuration was then run on run 14 with its nets renamed (signoff run
signoff/integrator.toml -j 8, folder build/signoff/integrator-full, 85 minutes, most of it
DRC). DRC (3 of 3), LVS, the gate-level simulations, equivalence, mutants, coverage,
crossings, parasitics, corners, power, the grid and the SDC checks pass. The verdict is
SIGNOFF FAIL:

=============  ==========================================================================
check          result on run 14
=============  ==========================================================================
structure      94 constant outputs (the tied AXI4 burst fields, address bits 5:0 and write
               strobes) and the unread axi_rlast, which the RTL ties and leaves unread by
               design; listed under [[allow]] since, and --only structure passes (7 of 7)
slack          setup -42.0 ps at SS (13 endpoints, axi_rdata into u_r_slice); hold -13.3 ps
               at FF (133), -4.0 ps at TT (1), -0.5 ps at SS (2), the same in both modes
clocks         port-register skew 84.8 ps at SS against 47.15 ps (523 of 853 registers),
               57.5 ps at TT (89); clock slew 165.4 ps against 60 ps at TT (52 pins)
electrical     110, 29 and 45 pins over the 320 ps slew limit at SS, TT and FF
ir             4.51% (VDD) and 4.89% (VSS) against 2%
routing        one Corner_Spacing on M4 at (488.0, 70.7) um (_01517_ and net7488)
levels         passes but for the pending row that named it, which is removed
record         runs/signoff.csv had no row for the top
=============  ==========================================================================

The 523 port registers over the window are exactly those of u_r_slice, whose clocks arrive at
610 to 646 ps against a mean of 561.5 ps (flat timing session at the slow corner; the window
ends at 608.6 ps). The clock-gate skew step delayed the slice's main gate by four BUFx4 (about
98 ps) and its skid gate by three, because their enables come from lane 0's fill_ready across
the die. With the delay the main gate's enable keeps +21.1 ps, so the gate cannot simply be
clocked earlier, and the late capture clock is also why the AXI read inputs carry eight or
nine hold buffers each (the setup miss).

The 52 clock pins over the slew limit sit on six nets of lane 1's mover branch: two leaves
of u_fill.output_clk, two of issue_clk, and net7951 and net7952 behind the buffers that repair
put on that branch (wire7953 drives 165 ps at its far registers while its own output is
7 ps).

The IR figure is read at a partition's own supply node. The solver feeds each instance's
current through one node joined to the centre of each of its pin shapes, so a partition's
whole current enters at a few points. The lanes' nodes read 2.8 to 3.2% on VDD, the front end
4.5%, while the worst standard cell reads 1.95% (east column) and the cells beside the front
end 1.1%.

The flow and sign-off measure the input budgets from different registers. The flow's
6_final.sdc takes u_mover.g_lane[1].u_drain.g_slot[0].g_word[3].value[39] as the register at
the mean, whose clock arrives at 588.5 ps (SS) and 384.5 ps (FF) in a flat session, while
sign-off picks registers at 561.5 ps and 357.3 ps. The flow therefore reads every input 27 ps
later than sign-off: its setup on the AXI read inputs is that much worse (-74.4 against
-42.0 ps), and its hold on them that much better.

ECO rounds on run 14
--------------------

Three more rounds of scripts/eco.sh ran on run 14 (variants eco2 to eco4). Each changes little
and then cannot be routed:

=======================================  =========  =====================
eco3, own extraction at SS and FF        before     after repair
=======================================  =========  =====================
setup WNS                                -34.0 ps   -14.7 ps (ing_ready)
hold WNS                                 -53.2 ps   -5.9 ps
slew violations                          10 nets    8 buffers added
hold buffers added                                  360
nets rerouted                                       772 (largest 59 pins)
=======================================  =========  =====================

The round now reads the constraints after extraction, holds scan_en low for timing repair as
sign-off does (the first rounds spent their hold effort on scan-enable pins that sign-off
never times), repairs slew in the flow's view and estimates changed nets from Steiner trees.
Incremental global routing on a restored top stops on the east column (GRT-0116) unless
congestion is allowed (eco2). From eco3 on, the round gives each rerouted net a guide box of
its own and leaves incremental global routing out.

In every round the detailed router's first pass stood at about 86,000 violations at a fifth of
the die (eco2 85,349, eco3 86,461, eco5 618,598 at three tenths), and the runs were stopped.
Single first passes on variations of the database, read at a fifth of the die (the commands
are those of flow/integrator/route_probe.tcl, whose PROBE_UNROUTE list
flow/integrator/probe_unroute_eco4.txt holds the 400 nets that eco4 left unrouted and run 14
has; each probe ran as a script of its own before that file was written):

=====================================================================  ==========
database routed                                                        violations
=====================================================================  ==========
run 14 unchanged                                                       15
run 14, the 400 reworked nets that it has unrouted, old guides kept    35
the same with the fillers removed                                      35
eco4 unrouted (new and resized cells, 772 nets), global_connect        86,461
the same with fillers placed first                                     86,468
the same with guides on M2 to M7 and M1 only at the pins               86,447
=====================================================================  ==========

The router keeps routed nets as they are, and neither the reworked nets, their guides nor the
fillers explain the count, which leaves the 372 new and 11 resized cells. Those rounds had run
repair without the flow's list of barred cells, which load_design does not apply: the hold
buffers were HB4xp67 and one scan flop became SDFHx4. Round eco7 applies the list and puts in
866 BUFx2-class hold buffers (hold +8.0 ps and setup -14.7 ps in its own view, 1,534 nets
rerouted), and its first pass still reads 86,255 violations at a fifth of the die, so the
barred cells are not the cause either. The pin access of new cells beside routed neighbours is
the next suspect. No ECO round has written a routed database. Its clock-slew step found no clock net over 50 ps in the
round's own view, where sign-off reads up to 165 ps, so that step is not shown to work either.

Run 16: delay cells through global routing
------------------------------------------

Run 16 takes run 14's placement through the clock tree and global routing with the delay cells
free for repair (HOLD_DELAY_CELLS=1 flow/run.sh integrator grt FLOW_VARIANT=r16), and with the clock scripts that name
their nets apart from their buffers. The tree step inserted 1,573 and then 54 hold buffers
(run 14: 4,676 hold cells), and global routing ends with no overflow and 641,351 um of wire.
Repair at global route then removed 301 buffers, and the flow's report reads setup -49.3 ps
(TNS -221.6 ps) and hold +2.9 ps against run 14's +5.2 ps and +7.4 ps. The worst path is
u_control.cfg_data[31] into the front end's cfg_data[31] through a BUFx3 that drives 86 fF
with 526 ps of wire delay and a 1,582 ps slew. Whether the buffer removal or the delay cells
left that net so was not examined. Run 16 is worse than run 14 at the same stage and was not
routed further, and the flow keeps the delay cells barred unless HOLD_DELAY_CELLS=1 is set.

What was not checked
--------------------

- Runs 7 and 8 use stand-in views. The lane is represented by views written from its
  routed run 7 database (one corner a session) and that run's GDS, and the front end by its
  placed views with the clock pin's capacitance set to 15 fF and its clock tree path to 0,
  because a placed view has ideal clocks. The top's netlist is that of run 6, from before the
  lane registered drain_ready.
- The ECO rounds' timing views differ from sign-off's (hold -53 ps at u_control.cfg_data and
  the front end's ing_data pins before repair, where sign-off reads at worst -13.3 ps), and no
  round has been judged by sign-off.
- The tap search of clock_partitions.tcl moves the root buffer to the tap, which changes the
  branches' own delays. It settled in run 8 and fell back to the port net in run 7.
