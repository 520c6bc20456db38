Top-level closure on the changed read path
==========================================

Routed top run 14 missed sign-off on setup at the AXI read inputs (-42.0 ps), hold at FF
(-13.3 ps), port-register skew (84.8 ps on u_r_slice), clock slew at TT (165.4 ps), data slew
(110 pins at SS), IR drop (4.51% and 4.89%) and one M4 spacing, and its detailed routing took
7 hours at 14 threads. This record follows the fixes by cause and the base runs that carry them
(runs 17 to 20p). Setup is read at the slow corner and hold at the fast corner in the flow's own
reports unless a line says otherwise.

Read path
---------

The slice's two clock gates took their enable from ``main_load``, which depends on ``r_ready``,
which came through each lane's ``beat_space`` from the lane's ``fill_ready`` across the die. The
clock-gate skew step met that enable by delaying the gates' clock by four and three buffers, so
all 523 registers behind them sampled 48 to 85 ps after the mean, and the AXI read inputs, which
they capture, carried 2,915 hold buffers (up to 13 on one input) and missed setup. Three RTL
changes under the freeze, each with its review (doc/design_review.rst, findings 18 to 26):

- An R input FIFO (``top_axi_input_stage``) whose slots load whenever ``in_ready`` is high, so
  their clock gates are enabled by the stage's own flops.
- Every read on AXI ID 0 with a queue of lane numbers in AR order. The reorder bench run had
  shown 309,844 cycles a frame with one ID a lane. Its review found the queue's head behind
  ``r_ready`` on the late path, so both next heads are read from the registered pointer.
- ``beat_space`` from the fill buffer's flops alone, which takes ``fill_ready`` off the R ready.

The bench passes every run on the new RTL (frame 262,226 cycles; mutants 27 of 30 and 17 of 20;
coverage 99.87% and 99.84%; four-state pass; build/bench-oneid).

========================================  ======================  ========================
read path                                 run 14                  run 20p
========================================  ======================  ========================
clock gates delayed for their enables     3 (four and three       0 (FLW-0063)
                                          buffers on u_r_slice)
R pin registers from the mean, SS         +48.5 to +84.5 ps       -3.3 to +3.7 ps
                                          (sign-off, u_r_slice)   (u_r_input, global route)
hold buffers on the 258 R inputs          2,915, up to 13 on one  1,557, up to 7 on one
top cells in the east column              25,243 (4,501 um2)      34,741 (6,027 um2)
========================================  ======================  ========================

Run 20p's arrivals come from the flow's own view at global route (one corner, global-route
parasitics, build/diag/portskew_r20p.out), not from sign-off. Two of its ungated port-facing
flops still sample late there: ``u_b_slice.in_ready`` (the ``axi_bready`` register) at +107 ps
and ``u_b_slice.out_valid`` at +96 ps. Their leaf buffer sits behind six repeaters that the clock
slew step put on one path in six rounds, each at the same 53.7 ps. The step now leaves a sink that
a round did not improve (commit after run 20p). The east column holds more cells because the
south band is now closed to logic (below) and because of the new stage and queue; synthesis gave
24,270 cells against 22,654.

Port budgets in the flow
------------------------

The stage SDCs that ORFS writes (``write_sdc``) fix the reference pin that ``at_mean_arrival``
chose when the constraints were read, on placement parasitics after the tree. Every later stage
loads that file, so on routed run 14 the flow measured the budgets from a register 27 ps after the
mean. In run 20p's files the reference register of ``axi_rdata[105]`` changes from
``u_mover.g_lane[1].u_drain.g_slot[0].g_word[0].value[6]`` in 4_cts.sdc to
``u_mover.g_lane[0].u_fill.fill_data[0]`` in 5_1_grt.sdc: the tree step now reads the constraints
after its parasitics are estimated, and global-route repair reads them again on its own
parasitics (pre_global_route.tcl). With both corners loaded, the register nearest the mean at
both corners was 1.3 ps from the slow corner's mean on run 14's tree, so no further correction
was made. The comparison with sign-off on one AXI input path waits for a signed-off top on this
flow.

Clock slew
----------

The flow never looked at clock slew: the tree builder and the leaf scripts leave nets whose sinks
spread far from their driver, and repair does not touch clock nets. On run 14's tree, with the
flow's clock wire model, clock nets reached 268.7 ps at the slow corner (net7952 behind
wire7953, six registers over 100 um, 138.9 ps; sign-off read 165.4 ps at TT there).
clock_slew.tcl splits or repeats each clock net whose worst sink exceeds 45 ps at the slow
corner, in up to six rounds. On run 14's tree the final version inserts 105 buffers and leaves
2 nets over (build/diag/slewtest3.out). In run 20p an earlier version inserted 311 and left 53
over before the leaves were padded, and none after.

The ECO stage's view had seen no clock net over 50 ps because it extracted in its own session
before repair, which also stripped the routed wires' patches (runs/integrator/eco.rst). With the
SPEF from a session of its own, its clock step finds lane 1's mover nets.

South band and scan order
-------------------------

The revised outline has no south band, so the band's logic must sit in the east column there.
With the base free to use the band, the two outlines' scan orders differed, and the revised
outline's [frozen] logic check failed on 8,157 flops. The base now soft-blocks the band (its
pins' buffers and repeaters stay), puts the south pins' buffers at their pins, and writes its
scan order; the revised outline stitches in that order (runs/integrator/revised.rst). The layer
control then drives the front end's configuration bus across the die: run 20p's repair at global
route started at -356.9 ps on ``u_frontend/cfg_start`` and ended at -7.5 ps, but the report after
the incremental reroute read -138.8 ps on ``u_frontend/cfg_addr[2]``, behind 566 ps of
unbuffered wire with a 1,694 ps slew. Repair now cuts long nets every 150 um at global route and
in the ECO round.

Power grid
----------

The grid was redesigned from run 14's IR files (runs/integrator/power.rst): M8 and M9 every
5.4 um, M6 over the partitions every 5.4 um, M7 over the front end every 5.4 um, and the top's
M5 moved off the lanes' edge. It takes 4.6% of M6's derated tracks (1,321,840 against 1,386,015
in global routing) and doubles the V7 and V8 cuts that the router holds (635,740 and 1,489,992).

Placement padding
-----------------

Runs 20 and 20p differ only in one site of padding on each side of every cell at global and
detailed placement:

==========================================  ================  ================
                                            run 20            run 20p
==========================================  ================  ================
setup after detailed placement (ideal)      -21.9 ps          +20.9 ps
hold buffers at the tree step (15 ps)       4,574             4,780
clock slew buffers (first call)             130, none over    311, 53 over
global routing, extra iterations            over 23, still    19, no overflow
                                            overflowing       (700,061 um)
setup / hold after global-route repair      stopped           -7.5 / +15.0 ps
==========================================  ================  ================

Run 20 was stopped in its 23rd extra iteration, and run 20p went on to detailed routing on 10
threads. The configuration now pads by one site.

Runs that were stopped
----------------------

Runs 17 to 19 (and their padded twins) were each stopped before global routing because the RTL
or the grid changed under them: run 17 had the first R stage, whose slot gates took
``axi_rvalid`` into their enable (review finding 18), run 18 the read queue before its timing
fix, and run 19 the bypass in the fill buffer and the band open. Runs 20 and 20p first stopped in
the tree step with ``variable "block" already exists``: the hooks are sourced inside a procedure,
and clock_slew.tcl had set ``block`` there before clock_partitions.tcl declared it global. The
step now works in a procedure of its own, and both runs were restarted from placement.

Detailed routing
----------------

A stopped detailed route cannot be resumed cheaply here. On run 14's finished database a new
``detailed_route`` call reworked every window in its first iteration and was at a fifth of the
die after 10 minutes, against 2.8 minutes in the fresh first pass at the same thread count
(build/integrator/logs/asap7/integrator/base/drt_resume.log). The installed router has no
option to start at a later iteration, and ``detailed_route_debug -snapshot_dir`` wrote nothing
on a small design. Splitting the router into calls therefore costs a pass each time, and the
top's routing runs in one call.

Run 20p's first pass, against run 14's (the router's own counts; run 14 on 14 threads, run 20p
on 10)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Recheck             15   2597      0   1964      0    840      0    417      0    248      0    101
   Short                0    599     19    214     12    268     60    309     14    210      4     50
   eolKeepOut           0   2814      0    220      0    697      0    195      0     76      0     15
   [INFO DRT-0267] cpu time = 13:09:44, elapsed time = 01:30:46, memory = 21220.77 (MB), peak = 23245.12 (MB)

=====================================  ====================  ====================
first pass                             run 14                run 20p
=====================================  ====================  ====================
violations at 40% of the die           3,451 (13.2 min)      3,496 (16.0 min)
violations after the pass              14,465                15,342
CPU time                               10 h 21 min           13 h 10 min
wire after the pass                    546,590 um            597,962 um
vias                                   414,696               461,114
eolKeepOut on M2                       2,703                 2,814
=====================================  ====================  ====================

The closed band, the padding and the new grid did not make the route easier: the pass took 27%
more CPU for 9% more wire, with the same mix of M2 end-of-line keep-outs and rechecks in the east
column. Run 20p was stopped at the start of its second pass, which at this pace would have ended
after the session, so that the ECO rounds (runs/integrator/eco.rst) could use the cores. Detailed routing remains the
item that keeps ``make signoff`` over 6 hours; the east column's pin density is the next thing to
lower (fewer hold cells through a margin that sign-off confirms, and the drain and fill beat
buffers' 5,120 flops spread along the column).

Where the router spends its time
--------------------------------

The router sweeps its windows in four interleaved sets (even and odd columns by even and odd
rows), each set from west to east, and reports its progress in tenths of all windows. A tenth is
therefore two fifths of the die's width in one set. In run 20p's first pass (10 threads,
build/integrator/logs/asap7/integrator/r20p/5_2_route.log) the tenths that reach the east edge
took most of the time:

========  ===============================  ==========
tenth     set, x range (um)                minutes
========  ===============================  ==========
1         first, 0 to 197                  1.9
2         first, 197 to 393                4.5
3         first, 393 to 492; second, 0-98  6.6
4         second, 98 to 295                3.0
5         second, 295 to 492               16.7
6         third, 0 to 197                  5.5
7         third, 197 to 393                6.5
8         third, 393 to 492; fourth, 0-98  21.5
9         fourth, 98 to 295                3.6
10        fourth, 295 to 492               21.0
========  ===============================  ==========

The east column (x from 444.3 um) is where the top's cells are. Its share of run 20p's
global-route guides, counted as guide crossings of routing cells on M2 to M7 in route.guide
(scripts/guide_regions.py), is 58%:

==========================  =========  ========  ========  ========
region                      crossings  M2 / gc   M3 / gc   M5 / gc
==========================  =========  ========  ========  ========
east column (x > 448.5 um)  834,529    7.6       8.5       3.8
spine (y 114 to 127 um)     191,740
south band                  40,232
everything else             376,609
==========================  =========  ========  ========  ========

The same router took 3 hours of run 14's 7 for its last 91 violations: three "guide tiles"
passes (55, 29 and 26 minutes) ran nearly on one thread (1 h 31 min, 34 min and 28 min of CPU),
because each works on the whole global-route guides around a marker, and a long guide makes a
single large window; a "stubborn tiles" pass then took 74 minutes on every thread.

Three changes were judged against this.

- More of the east column's wiring on M5 to M7 (an experiment on run 20p's repaired netlist, one
  global_route call with region adjustments, script not kept): the column's M2, M3 and M4 derated to 0.75, 0.65 and 0.55
  in global routing (from 0.6, 0.45 and 0.35). Overflow remained after 30 extra iterations,
  global routing then dropped the non-default rule of 10 clock nets and started over, and the
  run was stopped. The column cannot move its low-layer demand up.
- A wider east column (run 22, taken back in the configuration): the channel between the lane
  columns, which no lane pin faces and which carried 2% as many guides as the east column, was
  narrowed to 2.016 um, so the column grew to 56.27 um. The placer spread the same cells to its
  density target over the wider column (3,999 fillers against 174), global placement ended at
  461,134 um of HPWL against 357,845 um in run 21, and global routing at 843,974 um against
  677,669 um, after 20 extra iterations against 17. The wire per unit of column area stayed the
  same on 22% more area.
- Fewer cells through a scan order by clock leaf (run 21, kept): run 20p's 2,425 hold buffers on
  scan inputs sat almost all (2,327) on the 3,855 shift paths between two leaves of one clock
  gate; the 5,499 paths inside one leaf held 52 (flow/integrator/probe_scan_hops.tcl). The tree step
  now stitches chains 10 and 11 again, leaf by leaf inside each gate
  (flow/integrator/scan_leaves.tcl), so that 8,072 of chain 10's 9,020 shift paths lie inside a
  leaf.

==========================================  ================  ================
run 20p's placement, then                   run 20p           run 21
==========================================  ================  ================
hold buffers at the tree step (15 ps)       4,784             2,299
shift paths inside one leaf (of 9,501)      5,499             8,427
hold buffers on scan inputs, global route   2,425             228
global routing, extra iterations            19, no overflow   17, no overflow
wire after global routing                   700,061 um        677,669 um
setup / hold after global-route repair      -7.5 / +15.0 ps   +5.4 / +14.7 ps
cells / area after global routing           43,760 / 6,473    42,136 / 6,614
==========================================  ================  ================

Run 21's first detailed pass, on 12 threads, against run 20p's on 10 and run 14's on 14 (the
router's own counts)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Recheck             17   2637      0   1883      0    716      0    310      0    174      0     73
   Short                0    599     22    180     10    236     47    224     11    169      9     41
   eolKeepOut           0   2748      0    247      0    535      0    126      0     36      0     12
   [INFO DRT-0267] cpu time = 10:48:25, elapsed time = 00:58:01, memory = 21066.45 (MB), peak = 23828.89 (MB)

=====================================  ===============  ===============  ===============
first pass                             run 14           run 20p          run 21
=====================================  ===============  ===============  ===============
threads                                14               10               12
elapsed                                54 min           91 min           58 min
CPU time                               10 h 21 min      13 h 10 min      10 h 48 min
violations after the pass              14,465           15,342           14,032
wire after the pass                    546,590 um       597,962 um       588,117 um
vias                                   414,696          461,114          446,379
=====================================  ===============  ===============  ===============

The leaf order took 18% off run 20p's CPU time, with the same mix of markers. Run 21's second
pass was started by mistake (the router's end iteration counts inclusively, so
``DETAILED_ROUTE_END_ITERATION=1`` gives two passes) and stopped at a fifth of the die after
5 minutes with 13,754 violations left. The first pass was then run again alone
(``DETAILED_ROUTE_END_ITERATION=0``) so that the top could be measured at sign-off.

Run 21 also has the clock slew step's final version and the 150 um wire limit at global route.
Its area is 141 um2 larger although it holds 2,485 fewer hold buffers. The difference was not
broken down.

Sign-off timing on run 21's first pass
--------------------------------------

Run 21 was taken through one detailed pass (14,032 violations left), fill and the final report,
and its database was judged by the timing group of sign-off alone. That first reading failed on
parasitics: 135 clock nets had none, because the clock slew step named each inserted buffer
and its output net from one counter (``clockslew_N`` for both), and the extraction could not map
a net that shares its name with a cell. Sign-off's Yosys stops on such a netlist too. The step
now names its nets ``clockslew_net_N``; run 21's database was judged again as run 21n with
flow/integrator/rename_nets.tcl applied (136 nets renamed)::

   signoff run signoff/integrator.toml --only timing -D results=build/integrator/results/asap7/integrator/r21n \
     -j 6 --out build/signoff/r21n-timing
   figures: period_ns=0.943 setup_slack_ns=0.007479 hold_slack_ns=0.007516 timed_endpoints=41518 ...

Every slack item and every clock item passes in both modes at SS, TT and FF. The only miss is
one data slew pin at SS:

======================================  ==================  ===========================================
item                                    run 14 (sign-off)   run 21n (timing group, first pass)
======================================  ==================  ===========================================
setup, SS                               -42.0 ps            +7.5 ps (u_lane_1/band_drain_pair[1] to
                                                            u_mover...burst_address[25])
hold, FF / TT / SS                      -13.3 / -4.0 /      +7.5 / +18.7 / +30.9 ps (FF: scan_in[2] to
                                        -0.5 ps             u_lane_0/scan_in[0])
port-register skew, clk, SS / TT / FF   84.8 ps at SS       34.2 / 24.3 / 18.2 ps, 0 of 848 over 47.15
clock slew, TT                          165.4 ps, 52 over   35.1 ps, 0 of 9,531 pins over 60 ps
data slew over 320 ps, SS / TT / FF     110 / 29 / 45 pins  1 / 0 / 0 (_31278_/Y, 371.8 ps, 28.8 fF)
======================================  ==================  ===========================================

The flow's views against sign-off on the same layout:

- Hold (item 4): global routing read +14.7 ps worst with the 15 ps margin; sign-off reads +7.5 ps
  at FF. On the worst path, scan_in[2] to u_lane_0/scan_in[0], the flow read +15.3 ps at global
  route (flow/integrator/probe_paths.tcl) and sign-off +7.5 ps, 7.8 ps less. The margin
  covers it. The flow's final report on the unrenamed database read -15.0 ps, as sign-off did
  before the rename.
- Budgets (item 3), on axi_rdata[105] into u_r_input.slot_1_data[105] and slot_0_data[105]: setup
  at SS +114.1 ps in the flow at global route against +124.5 ps at sign-off, hold at FF +43.1 ps
  against +44.3 ps. The flow's reference register (from 5_1_grt.sdc) sits 114 ps later at SS than
  sign-off's mean, since the flow's clock estimate is slower, but both count the budget from the
  registers' own tree, so the slacks agree within 10 ps.

The first, unrenamed reading had shown setup -33.6 ps and hold -17.6 ps on paths between the
lanes and the top, and a change to aim the partitions' clocks 45 ps early was made and taken back
once the renamed reading passed (commits 5ff95de and 0ce60f0).

The same database, judged by the other groups with its own output folders (build/signoff/r21n-ir
and r21n-layout):

- power passes (4 of 4), and ir reads 2.14% on VDD at u_lane_1's supply node and 2.02% on VSS at
  u_lane_2's against 2%, with the same model of the partitions' current as before (the tool
  row); the project's estimate passes on it (make check-ir: top share 1.69%, 2.68% with a
  partition's own drop).
- size, placement, structure, equivalence, crossings, grid, macros and the gate-level
  simulation (24 of 24) pass; antenna has nothing to judge in this kit. The routing check fails
  on 38 of its 42 items, on the markers that the router's first pass leaves.
- The project's target check passes (floorplan, scan chains, layers, SRAM lead in each
  partition at SS, TT and FF). Flat timing misses setup at SS in the function mode by 19.6 ps on
  19 paths from the ports into the partitions (ing_valid into the front end's ingress write
  pointer, axi_wready, ing_data[36]), against a mean that takes in the partitions' registers;
  its hold passes at every corner (FF: +0.68 ps inside the front end, +2.72 ps inside the lanes)
  and the shift mode passes.

These figures are not a sign-off. The route stopped after its first pass, so the decks were not
run on it, and the last passes will move wires.

Top run 23: the whole route
---------------------------

Run 23 is the committed flow of commit 0ce60f0 taken from run 20p's placement (the stages up to
placement have not changed since commit d677dd8) through the clock tree, global routing, all of
detailed routing and the final stage, on 13 threads. Its tree and global route equal run 21's
(2,290 and 9 hold buffers in the tree step, the same scan order), and its clock slew nets carry
names of their own (commit d72573c), so its database needs no renaming. Detailed routing ended
with no violation after 4 h 16 min (39 h 36 min of CPU), against run 14's 7 h 7 min on 14
threads (61 h 21 min)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 39:36:15, elapsed time = 04:16:21, memory = 23069.48 (MB), peak = 27369.75 (MB)

=================  =========================  =========================
pass               run 14 (14 threads)        run 23 (13 threads)
=================  =========================  =========================
0                  14,465 in 54 min           13,983 in 54 min
1                  2,373 in 1 h 45 min        1,830 in 1 h 13 min
2                  1,805 in 46 min            1,355 in 44 min
3                  91 in 37 min               30 in 26 min
4 (guide tiles)    30 in 55 min               2 in 30 min
5 (guide tiles)    19 in 29 min               2 in 11 min
6                  19 in 26 min (guides)      0 in 19 min (stubborn tiles)
7 (stubborn)       0 in 1 h 14 min            -
total              7 h 7 min                  4 h 16 min
=================  =========================  =========================

The saving lies in the passes after the first: each pass leaves fewer violations (30 after
pass 3 against 91), so the nearly single-threaded guide-tile passes have less to do and the
stubborn-tile pass comes one pass earlier. The changes between the two runs are the read path
(item 1), the scan chains stitched by clock leaf (2,299 hold buffers from the tree step
against 4,784 in run 20p), the wire limit of 150 um and one site of padding; the run does not
separate their shares. The wire is 586,458 um (run 14: 545,256 um). The clock tree took
17 minutes and global routing 58 minutes on 12 threads, and the final stage 9 minutes, so the
top went from the clock tree to GDS in 5 h 40 min. That is still well above the 2.5 hours on 8
threads from placement that make signoff needs in order to fit in 6 hours.

The sign-off command's groups on run 23's GDS, each with its own output folder (timing: 546 s
on 6 jobs, layout and decks side by side on 4 jobs each):

=======================================  ============================  ============================
figure                                   run 21n (first pass)          run 23 (whole route)
=======================================  ============================  ============================
setup at SS / TT / FF (function mode)    +7.5 ps                       +3.6 / +116.5 / +159.4 ps
hold at FF / TT / SS                     +7.5 / +18.7 / +30.9 ps       +4.0 / +18.4 / +30.5 ps
port registers, clk, SS / TT / FF        34.2 / 24.3 / 18.2 ps         35.0 / 25.2 / 19.1 ps
clock slew at TT                         35.1 ps                       33.3 ps, 0 of 9,531 pins over
data slew over 320 ps                    _31278_/Y 371.8 ps at SS      _31278_/Y 372.5 ps at SS
routing check                            38 of 42 items fail           rules, opens and shorts pass
IR drop at the lanes' nodes (tool row)   2.14% VDD, 2.02% VSS          2.14% VDD, 2.02% VSS
=======================================  ============================  ============================

Slack (30 of 30), clocks (16 of 16), parasitics, corners, constraints, exceptions and SDC pass,
and so do placement, grid, macros and power. The routing check fails only on its pending row,
which no longer has a miss under it::

   FAIL  routing      6 of 7 items passed, 714 s
           fail pending/*: nothing fails under the pending row integrator:routing: remove the row

Run 14's M4 corner spacing is gone. The one slew pin is the net of run 21n: ``_31278_`` (INVx1)
drives ``fill_data[167]`` into ``u_lane_2`` over 27.7 fF of wire, about twice the distance
between its pins. The footprint-keeping ECO round (runs/integrator/eco.rst) takes it to 320.0 ps
with the SLVT inverter (round ecoV3), and a sharper input edge did not help (round ecoV4), so a
resize round with its own reroute is the fix (round ecoR1).

Whole sign-off run after the ECO round
--------------------------------------

Run 23's one miss, the slew of ``_31278_/Y``, was fixed by the resize round ecoR1
(runs/integrator/eco.rst, Rounds on top run 23), and the whole sign-off run was made on that
database (build/signoff/ecoR1-full, 10 jobs, 5,065 s, ``--record``)::

   signoff run signoff/integrator.toml -D results=build/integrator/results/asap7/integrator/ecoR1 -j 10 --record

   PASS  electrical   13 of 13 items passed, 256 s
   PASS  slack        30 of 30 items passed, 259 s
   PASS  clocks       16 of 16 items passed, 968 s
   PASS  routing      6 of 6 items passed, 1396 s
   OPEN  ir           0 of 2 items passed, 1594 s
   PASS  lvs          7 of 7 items passed, 1918 s
   PASS  gatesim      24 of 24 items passed, 2299 s
   PASS  mutants      2 of 2 items passed, 3813 s
   PASS  drc          3 of 3 items passed, 5065 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF OPEN integrator (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check passes but ir, whose two items are the tool row of signoff/pending (2.14% on VDD and
2.02% on VSS at the lanes' supply nodes, the partitions' current drawn at their pins'
midpoints). Setup reads +2.5 ps at SS (run 23 before the round: +3.6 ps), +117.4 ps at TT and
+160.1 ps at FF; hold +3.4 ps at FF (run 23: +4.0 ps), +18.4 ps at TT and +30.5 ps at SS;
power 249.7 mW. The run wrote its 18 figures to runs/signoff.csv, over run 14's. The
project's own checks on the same folder (make checks and test-fourstate, build/checks-ecoR1):
the IR estimate passes (top share 1.69%, 2.68% with a partition's own drop), and flat timing
fails at SS in the function mode only, as on run 23 (pending row check-flat-timing); the
partitions' scan shift and target checks pass. On run 23's timing folder (build/checks-r23) the
top's target check passes (floorplan, scan chains, layers, SLVT share 1.19%, SRAM lead at SS, TT
and FF) and its scan shift simulation passes (79,564 bits compared, 0 errors, 3,185 s). On
ecoR1's folder the scan shift passes the same way (79,564 bits, 0 errors, 3,355 s), and the
top's target check passes (``make check-targets-integrator`` on build/signoff/ecoR1-full, 1,223 s:
``TARGETS PASS: integrator``).

Hand-off of the base
--------------------

``make integrator-handoff HANDOFF_BASE=build/integrator/results/asap7/integrator/ecoA4`` writes
the base outline's views from run 23 after make's ECO round ecoA4 (build/handoff/base): GDS, LEF
abstract, netlist, pin placement, Liberty and SPEF at SS, TT and FF, and the SDC of each mode at
each corner. Release 1.0's manifest (runs/release/1.0.txt) lists them with the revised outline's,
as built at commit 495adab with uncommitted changes to the run records::

   136550758 integrator.gds          146096 integrator.lef         5295705 integrator.v
       44594 integrator_pins.csv     633260 integrator_SS.lib     632133 integrator_TT.lib
      631715 integrator_FF.lib     74385921 integrator_SS.spef   (one extraction serves every corner)
      371185 integrator_func_SS.sdc  388044 integrator_shift_SS.sdc (and TT, FF)

Both outlines' hand-offs were built again from the same databases in a clean worktree of commit
fc5a78d (``make -j 2 integrator-handoff integrator-revised-handoff HANDOFF_DIR=build/handoff-s10``)
and compared with the manifest by scripts/release_manifest.sh. Every GDS, LEF, netlist, pin
file, SDC and the typical Liberty came out byte for byte the same. Each SPEF differs only in its
``*DATE`` line, and the SS and FF Liberty only in the order of the two timing groups of
``apb_rst_n`` (one against clk, one against apb_clk), whose sorted lines are equal. The views
therefore follow from committed files, and the manifest's hashes of the SPEF and of those four
Liberty files are not reproducible as they stand.

The hand-off now fixes both. scripts/handoff_normalize.py puts the sibling timing groups of every
Liberty pin in order of related pin and type, and writes the SPEF's ``*DATE`` as the time of the
last commit that changed the hand-off's own scripts (scripts/handoff_views.mk names them). Both
outlines were built twice from the same databases, in two clean worktrees of commit a08b636
(``make -j 2 integrator-handoff integrator-revised-handoff HANDOFF_DIR=build/handoff-s12a``, and
``handoff-s12b``), and every one of the 32 views and both folders' manifests came out the same
byte for byte. Against release 1.0's manifest (runs/release/1.0.txt), the GDS, LEF, netlist, pin
files and SDC of both outlines, and the partitions' GDS, keep their hashes; the SPEF (its date
line) and the Liberty at all three corners (the order) have new ones. Release 1.0's manifest is
left as it was built.

Flat timing's budget reference
------------------------------

The port budgets count from the mean clock arrival over the top's own registers: the
integration notes say so, and sign-off finds that mean with the partitions as views. The flat
check read the same SDC in a flat session, where the SDC's ``at_mean_arrival`` also averaged
the partitions' 20,000 registers, which sit later in the clock than the top's. Every budget then
moved by the difference, so the check measured its ports against another reference than the one
that it was meant to repeat. scripts/flat_timing.tcl now narrows the helper's register list to the
registers outside the partition instances once the SDC has sourced it, prints both means, and
stops (FLAT ERROR) when the SDC never sources the helper or no register lies inside a partition.
A flat run with clocks but no helper (tests/cases/flat_timing_no_helper.sdc, ``make
check-flat-timing-no-helper``) stops on it, and the tight-clock case still fails on slack
(``make check-flat-timing-bad``: FLAT FAIL func slow). Both on build/signoff/ecoA4-s10, folder
build/checks-s11::

   FLAT func   slow     budget reference clk: mean over the top's 9027 registers 551.4 ps, over all 29027 registers 584.1 ps
   FLAT func   slow     setup worst      5.69 ps  total       0.00 ps  failing 0
   FLAT func   fast     hold  worst      0.68 ps  total       0.00 ps  failing 0
   FLAT TIMING PASS: integrator

==============================  ==============================  ==============================
flat timing (SS, function)      mean over all registers         mean over the top's registers
==============================  ==============================  ==============================
base, ecoA4                     -20.01 ps on 19 endpoints       +5.69 ps (sign-off +8.85 ps)
revised, revised11-eco5         -26.89 ps on 114 endpoints      -11.76 ps on 2 (sign-off +1.85)
==============================  ==============================  ==============================

The check now prints the register that the SDC's helper picks, and it is the one that sign-off's
own constraints name (its timing/func/SS/audit.sdc): on ecoA4 ``u_control.layer_lane_base[7]``
for clk and ``u_regfile.g_byte[0].g_homography[1].homography_byte[7]`` for apb_clk
(build/checks-s11/flat-ref-base, the function mode at SS, 482 s), and on revised11-eco5 the clk
register ``u_mover.g_lane[2].u_drain.g_slot[2].g_word[1].value[19]`` that the revised path below
starts from. The older figures are from build/checks-ecoA4 and build/checks-eco5, the newer from
build/checks-s11 on the whole sign-off folders ecoA4-s10 and revised11-eco5-s10 (the same
databases). The base's flat timing now passes in both modes at SS, TT and FF (1,911 s), with hold
at FF +0.68 ps inside the front end and +2.72 ps inside the lanes, so the pending row
check-flat-timing is removed. The revised top still misses on two paths into the front end's ingress, from ``ing_data[52]``
to its entry register (-11.76 ps) and from ``ing_valid`` to its write pointer (-4.17 ps; earlier
versions of this record gave both to ``ing_data[52]``), at least 13.6 ps worse than sign-off,
which times the front end by its view and whose worst path anywhere reads +1.85 ps. That row
stays in signoff/pending.

A flat session with flow/integrator/probe_ingress.tcl (``scripts/flat_timing.sh --extra``, the
function mode at SS and FF on the same folders, build/checks-s12/flat-probe-revised) shows where
the worst path's time goes::

   613.00 1342.59 v input external delay
     3.88 1346.47 v ing_data[52] (in)
    17.45 1363.92 v hold11298/Y (BUFx6f_ASAP7_75t_SL)
    28.65 1392.57 v u_frontend/hold4977/Y (BUFx2_ASAP7_75t_L)
   ...
     0.08 1504.62 v u_frontend/u_ingress.entry_pixels[88]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   -11.76   slack (VIOLATED)

The top holds the port wire and one hold buffer (21.3 ps), and the front end the rest (three hold
buffers, its input buffer and the AO21, 140.7 ps, and 210.9 ps of its own clock tree from its
clock pin to the register). The same path at FF holds +26.35 ps of hold (``ing_data[52]`` to
``entry_pixels[40]``), and ``ing_valid``'s paths +18.59 ps; the worst hold into the front end
from any top pin is +15.93 ps (``ing_data[36]``), and out of it +11.06 ps at FF. Taking out the
top's hold buffer on each of the two ports would recover about 17 ps of setup at SS for about
10 ps of hold at FF. It needs a further ECO round on the revised top with a reroute of the two
nets, and the revised whole sign-off again (about 156 minutes), which were not run. The split of
the 13.6 ps between the front end's view and its flat netlist was not read.

What was not checked
--------------------

- Run 23 is the only top on the new RTL with a clean route. Its decks and the function,
  logic and project groups of the whole sign-off run are recorded only where this section
  quotes them.
- The clock slew step's final version has run on run 14's tree only.
- The hold margin of 15 ps has not been compared with sign-off on a routed top.

Top run 24: the mended RTL
--------------------------

Run 24 is the top on the RTL of commit ``ace31d7``, whose crossing is cleared by ``apb_rst_n``
alone, answers for a core in reset and brings STATUS across as one sample, against the views of
lane run 10 and front-end run 13. The flow is run 23's (commit ``7586def`` and later change only
the partitions' scan buffer, the RTL and the records), run with ``flow/run.sh integrator 5_1_grt
NUM_CORES=10``. Synthesis took 1.3 min, placement 13 min, the tree stage 17.7 min and global
routing with its repair 1 h 13 min (run 23: 58 min on 12 threads).

==========================  ======================  ======================
figure                      run 23                  run 24
==========================  ======================  ======================
placed cells, cell area     42,141 routed           34,982 placed, 5,331 um2 without taps
setup after placement       see Top run 23          +7.15 ps (flow's view)
hold after placement        see Top run 23          +0.91 ps
hold buffers of the tree    2,299                   2,676 and 959 (two repairs)
setup after the tree        see Top run 23          +5.23 ps (repair_timing's view)
global route                0 overflow, +5.4 ps     0 overflow, +5.21 ps, hold +14.1 ps
global-route wire           see Top run 23          704,878 um, 43,503 cells
==========================  ======================  ======================

The placement report is in runs/integrator/r24_place.txt and the picture in
runs/integrator/r24_placed.png: 25,954 synthesized cells, 9,536 scan flops (run 23: 9,501; the
new crossing's reply status, status copy and APB-side status, nine flops each, are scan flops
where the old status synchronizer stages were not), 11 SLVT cells.

The worst setup endpoints after the tree's repair are the front end's ``cfg_data`` and
``ing_data`` inputs, as on run 23. The tree step's two hold repairs inserted 2,676 and 959 buffers (run 23's
record gives 2,299); why they differ was not looked into.

Detailed routing and the final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 24 was then routed in detail from its global route with ``flow/run.sh integrator route
NUM_CORES=12`` (the ORFS steps 5_2_route to 5_route only, since 5_1_grt stood), beside lane
run 11 on three threads. Detailed routing ended with no violation after 3 h 50 min on 12 threads
(35 h 35 min of CPU), against run 23's 4 h 16 min on 13::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 35:34:44, elapsed time = 03:50:05, memory = 23579.93 (MB), peak = 27381.78 (MB)

=================  =========================  =========================
pass               run 23 (13 threads)        run 24 (12 threads)
=================  =========================  =========================
0                  13,983 in 54 min           12,893 in 49 min
1                  1,830 in 1 h 13 min        1,674 in 1 h 6 min
2                  1,355 in 44 min            1,322 in 35 min
3                  30 in 26 min               64 in 27 min
4 (guide tiles)    2 in 30 min                4 in 33 min
5 (guide tiles)    2 in 11 min                4 in 3 min
6 (stubborn)       0 in 19 min                0 in 18 min
total              4 h 16 min                 3 h 50 min
=================  =========================  =========================

The wire is 604,967 um and 448,701 vias (run 23: 586,458 um). The final stage
(``flow/run.sh integrator do-finish``, then ``do-gds``, 8 threads) took 12 minutes. The flow's
final report reads setup -10.23 ps at SS (TNS -87.4 ps), where global routing read +5.21 ps. The
picture of the routed top is runs/integrator/r24_final.png (scripts/layout_png.py on its
6_final.def, with the cell libraries' LEFs only, so the partitions show as outlines).

Sign-off groups on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's timing group (build/signoff/int-r24-timing, ``-j 6``, 641 s) and routing group
(build/signoff/int-r24-routing, ``-j 2``) on run 24's 6_final, with the views of lane run 11 and
front-end run 13::

    FAIL  slack        29 of 30 items passed, 200 s
            fail setup/func/SS: -0.010227 ns (at least 0), u_lane_1/band_drain_pair[3] to u_mover.g_lane[1].u_drain.burst_address[18]$_DFF_P_/D; 13 of 20451 endpoints miss, by 0.0874 ns in all
    PASS  clocks       16 of 16 items passed, 640 s
    PASS  routing      6 of 6 items passed, 1086 s

Every other timing item passes: hold at FF +8.84 ps (both modes), setup at TT +109.2 ps and at FF
+156.4 ps, port-register skew 46.2 ps at SS against 47.15 ps, clock slew 36.4 ps at TT against
60 ps, no data pin over 320 ps (worst 315.7 ps at SS), the shift mode with +566 ps. The routing
group passes its rules, opens and shorts. The other groups (DRC, LVS, IR, function, layout) were
not run on run 24.

The 13 missing endpoints are the drains' ``burst_address`` registers behind the lanes'
``band_drain_pair`` outputs. The top was placed, its tree built and repaired against the views of
lane run 10; sign-off reads lane run 11's, whose clock-to-output on these pins is about 10 ps
later. At the smallest load and slew of the slow view, ``band_drain_pair[3]`` rises after
329.37 ps in run 10's view and 339.69 ps in run 11's (lane_slow.lib, the first entry of its
cell_rise table), which is the size of the miss. Lane run 11 placed its logic anew after the grid
change (runs/lane/route.rst, Run 11), so its output paths are not run 10's.

The ECO round of ``make integrator-eco`` (``scripts/eco.sh integrator base eco`` with the
Makefile's settings, run directly, since make would rebuild the top from synthesis once the lane's
views are newer than its database) resized three cells on the worst path and stopped::

    [INFO FLW-0070] routed: setup WNS -10.2 ps, TNS -87.4 ps; hold WNS 8.7 ps
    [INFO FLW-0124] setup -5.8 ps at u_mover.g_lane[0].u_drain.burst_address[20]$_DFF_P_/D: no size change gains 0.1 ps
    [INFO FLW-0070] resized: setup WNS -5.8 ps, TNS -44.0 ps; hold WNS 8.7 ps
    [ERROR FLW-0109] the router's check finds 1 new markers around the changed nets: {{Corner Spacing} M3 {(454.4460, 139.1500) - (454.4640, 139.1530)} {net:_22055_ net:net8302}}

So the round has no routed database (build/integrator/results/asap7/integrator/eco holds its
unrouted one), and resizing alone reaches -5.8 ps. The miss is the partition views' change, not
the top's own logic: the top is to be placed and repaired again against lane run 11's views, or
the round is to be given a change that moves the drains' clock or their input path by 10 ps;
neither has been done.

The worst path (int-r24-timing, timing/func/SS/setup.rpt) reaches ``u_lane_1/clk`` at 456.1 ps,
leaves ``band_drain_pair[3]`` 386.2 ps later, crosses to the east column through four wire
buffers (wire9086, wire14033, wire9085, wire14000; 207 ps with place8051) and ends through ten
gates of the drain's address adder at 1,467.8 ps. The lanes' clock passes three delay buffers
(``clock_delay_lanes_0`` to ``_2``, BUFx4 and BUFx2 in LVT) ahead of its trunk; as on the revised
outline's front-end branch (runs/integrator/revised.rst), a faster or slower variant of one of
them moves every lane's clock by a few picoseconds without a reroute. Which way and how far it can
go depends on the paths into the lanes (hold at FF) and out of them.

flow/integrator/probe_lane_clock.tcl swaps them to SLVT one by one in a flat session
(``scripts/flat_timing.sh --lane build/signoff/lane-s14 --frontend build/signoff/frontend-s13
--modes func --corners "slow fast" --extra flow/integrator/probe_lane_clock.tcl``, on run 24's
netlist from int-r24-routing and SPEF from int-r24-timing; output in
build/s14/flat-probe-lane-clock) and reads the worst slack through the lanes' pins. Flat timing
reads the miss out of the lanes as -13.37 ps at SS, worse than the views' -10.2 ps:

==================  ==============  ==============  ==============  ==============
SLVT buffers        into, setup SS  out, setup SS   into, hold FF   out, hold FF
==================  ==============  ==============  ==============  ==============
none                +111.82 ps      -13.37 ps       +16.31 ps       +39.56 ps
_2                  +107.83 ps      -8.55 ps        +17.94 ps       +38.17 ps
_2 and _1           +104.46 ps      -4.75 ps        +18.86 ps       +37.37 ps
_2, _1 and _0       +101.23 ps      -1.10 ps        +19.70 ps       +36.63 ps
==================  ==============  ==============  ==============  ==============

Three swaps gain 12.3 ps out of the lanes at SS and leave hold at FF at +19.70 ps into the lanes
and +36.63 ps out of them; with the ECO round's
resizes (4.4 ps) they would clear the miss. The swap was not made: it needs a round with named
cells, the router's check on the unchanged footprints and the whole sign-off again. The flat
check itself fails on run 24 (the miss above; inside the lanes setup +22.24 ps and hold +2.50 ps
at FF).

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The ECO round did not finish (above), and the revised outline, the hand-off and the whole
  sign-off of run 24 were not run: only the timing and routing groups were.
- Run 24's global route is on the flow's estimated parasitics;
  the repair after it removed 56 buffers, sized 92 cells and inserted 1,589 for slew and 90 for
  hold, and the worst setup paths before that repair ended on the front end's ``ing_data`` inputs
  (-4.9 ps), as the revised top's flat miss does.
