Revised outline placement
=========================

The revised outline (491.616 x 207.036 um) is the top without the base's south
band, placed again from the base's netlist. Runs 1 to 3 started from the
netlist of top run 14 and runs 4 and 5 from that of top run 20. All of them
stop after detailed placement, so every figure here rests on ideal clocks and
placement parasitics and is an estimate. Timing is at the slow corner and hold
at the fast corner.

Runs
----

=====  ==========================================  ==================  =========  =========  ========  ===========  ========
run    change                                      stage               WNS (ps)   hold (ps)  overflow  east column  chain 10
=====  ==========================================  ==================  =========  =========  ========  ===========  ========
1      band's logic in the east column             global placement    -321.1     n/a        2.48%     n/a          n/a
2      as run 1                                    detailed placement  -93.8      n/a        2.48%     n/a          n/a
3      south port buffers moved onto their pins    detailed placement  +73.0      +0.67      2.43%     48.8%        52.7 mm
4      top run 20 netlist, base's scan order       detailed placement  -16.7      +0.83      2.45%     54.7%        101.3 mm
5      base's order stitched before placement      detailed placement  +21.4      +0.86      2.11%     54.5%        23.6 mm
=====  ==========================================  ==================  =========  =========  ========  ===========  ========

Overflow is the share of tiles over capacity in the last routability pass of
global placement. The east column figure is the area of the top's cells and
taps placed east of the lanes, over the column's rows. Chain 10 is the sum of
the Manhattan distances between consecutive flops on the placed database.

Band logic and port buffers (runs 1 to 3)
-----------------------------------------

Runs 1 to 3 soft-blocked the strip below the stack, so the register file, the
layer control, the clock crossing and the reset synchronizers moved into the
east column. The placer then left each south port buffer next to the far end
of its net. In run 2, 87 of the 113 buffers lay more than 30 um from their
pins, repair left the wire from there to the pin unbuffered, and
``scan_out[6]`` read 1,199 ps of slew. From run 3 each such buffer is moved
onto its pin after global placement. The base flow now does both itself.

Scan order (runs 1 to 4)
------------------------

Runs 1 to 3 stitched chains 10 and 11 again by location, which the frozen logic
check of the revised sign-off configuration refused against top run 14::

   FAIL  frozen       2 of 3 items passed, 49 s
           fail logic: 8157 changes: scan_out[10] (its cell or an input differs), scan_out[11] ...

The base's stitching now writes its order to ``scan_order.txt``, and the
revised flow stitches in that order. Top run 20 was started before the writer
was added, so its order was taken from its global placement database with
``flow/integrator/scan_order.tcl`` run on its own. The same script gave the
same order on top run 20's detailed placement, and on top run 14's global
placement and final database, so hold buffers and repair do not disturb the
walk. Run 4 stitched in top run 20's order after global placement, as the base
does::

   [INFO FLW-0922] scan: chain 10 holds 9021 clk flops in 87 clock gate groups
   [INFO FLW-0922] scan: chain 11 holds 480 apb_clk flops in 60 clock gate groups

The frozen check against top run 20's placed database then passed with no
change in logic, ports or pin order. Both outlines now place the top's logic
in the east column, yet the base's order cost chain 10 101.3 mm on run 4's
placement against 54.8 mm for an order by location. The two placements differ
in the order of the flops within a clock gate group, and the chain snakes
across 2.16 um bands, so many consecutive flops are no longer neighbours.
Total wire length after detailed placement rose from 410.3 mm (top run 20)
to 451.5 mm.

Stitching before global placement (run 5)
-----------------------------------------

Run 5 stitches in the base's order at the start of global placement, so that
the placer sees the chains, and moves the south port buffers onto their pins
in a step of its own after it. Chain 10 came out at 23.6 mm, shorter than the
base's own 56.2 mm, and the total wire length at 374.8 mm. Setup improved to
+21.4 ps. The frozen check passed again::

   PASS  frozen       3 of 3 items passed, 68 s

The final patches were then applied through ``make integrator-revised-place``
and gave the same databases, byte for byte.

Base against revised
--------------------

==============================================  ==================  ==================  ==================
figure (detailed placement unless noted)        top run 20 (base)   revised run 4       revised run 5
==============================================  ==================  ==================  ==================
east column, top's cells and taps               5,173 um2, 49.2%    5,169 um2, 54.7%    5,147 um2, 54.5%
east column rows                                10,525 um2          9,453 um2           9,453 um2
tiles over capacity (global placement)          1.76%               2.45%               2.11%
lowest weighted congestion (global placement)   1.067               1.090               1.142
setup WNS                                       -21.9 ps            -16.7 ps            +21.4 ps
setup TNS                                       -44.7 ps            -36.9 ps            0
hold WNS                                        +0.90 ps            +0.83 ps            +0.86 ps
pins over the slew limit                        4                   0                   1
chain 10, flop to flop                          56.2 mm             101.3 mm            23.6 mm
chain 11, flop to flop                          3.4 mm              5.1 mm              1.3 mm
wire length (HPWL)                              410.3 mm            451.5 mm            374.8 mm
==============================================  ==================  ==================  ==================

The worst setup endpoints of top run 20 and run 4 are scan outputs of the
partitions' chains (``scan_out[6]`` and ``scan_out[8]``) in the functional
mode. The pin over the slew limit in run 5 (``_32595_/A``, 336 ps) is over in
top run 20 too.

Open items
----------

- The congestion figures of run 5 include the chains, which it stitches before
  the routability passes, and those of top run 20 and run 4 do not. Only
  global routing will compare them fairly.
- The frozen check ran against top run 20's placed database, not a final base
  database, and only at detailed placement. The clock tree, routing and the
  rest of the revised sign-off have not been run.
- Run 5's order follows the base, so the revised chains are short only because
  the placer follows them. Any change to the base's placement changes the
  order that the revised outline inherits.

Revised run 6: clock tree and global routing
--------------------------------------------

Run 6 (variant revised3) takes the revised outline from top run 20p's netlist and scan order
through the clock tree and global routing, with the flow of this commit (padding, the clock slew
step's final version, the 150 um wire limit at global route). The tree step delayed no clock gate
for its enable (FLW-0063), its first clock slew call left 88 nets over 45 ps before the leaves
were padded and its second none, and hold repair at 15 ps inserted 5,415 buffers (top run 20p:
4,780). Setup after the tree's repair read +5.2 ps (``scan_out[6]``).

Global routing needed 24 extra iterations (top run 20p: 19) and ended with no overflow and
717,135 um of wire (700,061 um):

=====  ==============================  ==============================
layer  top run 20p, demand and share   revised run 6, demand and share
=====  ==============================  ==============================
M2     149,071 (29.85%)                135,433 (39.47%)
M3     197,295 (21.67%)                202,124 (31.39%)
M4     235,228 (29.08%)                240,740 (42.23%)
M5     134,457 (12.13%)                154,033 (19.77%)
M6     216,169 (16.35%)                191,338 (17.41%)
M7     129,460 (6.13%)                 164,347 (8.65%)
total  1,061,680 (15.70%)              1,088,015 (20.39%)
=====  ==============================  ==============================

The shares are of each run's own derated tracks, so the revised outline's smaller die shows as a
higher share on the low layers; the revised east column takes the same logic in 9,453 um2
against 10,525 um2. At global route, slew repair with the 150 um wire limit inserted 1,869
buffers in 857 nets, and setup repair started at -230.1 ps on 117 endpoints and ended at
-169.9 ps on 49, the worst at ``scan_out[9]`` (top run 20p ended at -7.5 ps on the same port).
The south pins now lie 23.004 um closer to the stack, so the chains' last flops are no farther
from them; why the scan outputs miss by so much more was not examined. Hold repair then inserted
51 buffers and ended at +6.6 ps (``u_lane_2/fill_data[18]``), short of its 15 ps margin. The run was
not taken to detailed routing.

Revised run 8: the base's leaf order
------------------------------------

Run 8 (variant revised8) takes the revised outline from top run 21's netlist and its final scan
order, which the base now writes after stitching its chains again by clock leaf
(flow/integrator/scan_leaves.tcl); the revised flow keeps that order (patch post_cts.tcl) so
that its logic stays frozen. It ran with the flow of commit 94fb6b0 through the clock tree and
global routing::

   make integrator-revised-route REVISED_BASE=build/integrator/results/asap7/integrator/r21 \
     REVISED_VARIANT=revised8 REVISED_FLOW=build/revised-flow-r21 REVISED_JOBS=4

The base's order follows the base tree's leaves, not the revised tree's, so the tree step's hold
repair inserted 5,243 buffers against 2,299 in top run 21 (flow/integrator/probe_scan_hops.tcl on
4_cts.odb):

==========================================  ================  ================
shift paths (of 9,501) and their buffers    top run 21        revised run 8
==========================================  ================  ================
inside one leaf                             8,427 (46)        5,734 (40)
two leaves of one clock gate                927 (149)         3,620 (2,663)
two clock gates                             145 (33)          145 (108)
==========================================  ================  ================

Global routing needed 25 extra iterations (run 6: 24) and ended with no overflow and 730,333 um
of wire (top run 21: 677,669 um). Global-route repair was still running when this record was
written, so its setup and hold figures are not given, and the run was not meant to go further.
The revised logic region is the base's in the chip's frame, so moving the base's placement north
by the band's height, rather than placing again, would keep the leaves and the order together.
That was not tried.

Revised run 9: the base's placement, taken back
-----------------------------------------------

Run 9 (variant revised9, commit 1fbd965, base top run 23, 2 threads) tested that idea. After
its own global placement, every top cell that top run 23's global placement had placed was put
at the base's place moved south by the whole rows of the band (85 rows, 22.95 um), and the cells
of the base's south band kept their own places::

   [INFO FLW-0951] base placement: 23265 cells moved 22.950 um south from .../r23/3_3_place_gp.odb,
     2714 cells of its south band and 202 cells placed here only keep their places, 309 of its cells missing here

A first trial put the band's 2,714 cells on the core's south row, and detailed placement found no
place for them (DPL-0036). With their own places, detailed placement legalized the design (1.3 um
average and 46.6 um largest displacement). An incremental global placement called in between did
nothing, because the placer only places unplaced cells in that mode (GPL-0156).

The tree did not follow the base's leaves even so. Hold repair in the tree step found 2,385
endpoints and inserted 4,077 buffers, and its second call 757 more (top run 23: 2,290 and 9;
revised run 8: 5,178 and 65). The tree's leaves were padded differently too (730 of 953 leaves
with 1,622 buffers, against 661 of 949 with 1,080 in top run 23). Legalization after the tree
then failed on 850 cells (DPL-0036), since the base's band logic sat in the east column's
already full rows. Equal places do not give equal leaves, because the tree is built again on a
core of another height, so the patch was taken back. The revised outline places itself, as in
run 8.

Revised run 10: the current flow, and the scan outputs
------------------------------------------------------

Run 10 (variant revised10, commit 82b064a, base top run 23, 2 threads) is run 8 again with the
clock slew nets named apart. Its tree step and global route repeat run 8's figures (5,178 and
65 hold buffers, no overflow, 730,333 um), and global-route repair ended at setup -135.7 ps on
33 endpoints, the worst at ``scan_out[9]``, and hold -16.7 ps at ``u_lane_0/anc_lo[11]`` (46
buffers, RSZ-0064). The path to ``scan_out[9]`` at SS, read in the flow's view at global route
(a probe session on 5_1_grt.odb; top run 23 for the base)::

   u_lane_3/scan_out[1]   1021.5 ps   (clock pin 612.7 ps, the lane's arc 408.8 ps)
   7 buffers              1527.9 ps   required 1403.0 ps, slack -125.0 ps

=====================  ==========================  ==========================
buffer on the path     top run 23 (um)             revised run 10 (um)
=====================  ==========================  ==========================
after the lane's pin   wire12580 (350.8, 123.7)    wire15413 (351.4, 6.2)
                       place7693 (459.3, 118.8)    wire15412 (430.8, 6.5)
                       wire8851 (446.1, 110.7)     place7429 (481.9, 95.6)
                       wire8850 (376.4, 121.2)     wire8523 (394.3, 98.3)
                       wire12475 (375.5, 30.0)     wire8522 (323.0, 6.8)
                       wire8849 (311.5, 30.0)      wire8521 (252.7, 24.3)
                       wire8848 (249.5, 30.0)      -
port buffer            output866 (179.1, 1.1)      output870 (179.0, 1.1)
slack                  +12.6 ps                    -125.0 ps
=====================  ==========================  ==========================

The lane's pin lies on the spine at x = 350 um and the port on the south edge at x = 179 um, yet
in both outlines the wire runs first to a buffer in the east column (place7693, place7429) and
back. That buffer comes from timing-driven global placement (the place prefix), which ran while
the port buffer still sat at the far end of its net: the strip below the stack is soft-blocked,
and the port buffers are moved onto their pins only after the placer (south_buffers.tcl). The
port buffer moved and the buffer before it stayed. In the base the detour still meets timing;
in the revised outline, whose south strip under the lanes is 7.2 um high against 31.3 um, the
wire's buffers lie farther off the straight line and the path misses.

The revised flow's port step now moves every buffer on a two-pin chain from a south port buffer
(towards the driver of an output, towards the load of an input) onto the pin as well, and repair
buffers the straight wire later. On run 10's global placement it moves 86 such buffers besides
the 113 port buffers::

   [INFO FLW-0923] 113 south port buffers and 86 buffers chained to them moved to their pins

Revised run 11 (variant revised11, 4 threads, the patch of commit 08dfcae) runs with that step
from the floorplan through global routing. Its tree step inserted 5,228 and 76 hold buffers,
much as run 10. Global routing needed 25 extra iterations, ended with no overflow and took
1 h 15 min:

=====================================  ====================  ====================  ====================
global route                           top run 23            revised run 10        revised run 11
=====================================  ====================  ====================  ====================
wire                                   677,669 um            730,333 um            724,111 um
slew and wire buffers                  1,536 in 727 nets     1,905 in 863 nets     1,817 in 809 nets
setup after repair                     +5.4 ps               -135.7 ps (33)        -16.7 ps (11)
worst setup endpoint                   u_frontend/ing_valid  scan_out[9]           u_frontend/ing_data[52]
hold after repair (margin 15 ps)       +14.7 ps              -16.7 ps              +15.0 ps (96 buffers)
=====================================  ====================  ====================  ====================

The scan outputs no longer lead. The worst path is now the port ``ing_data[52]`` into the front
end through one buffer: its budget is measured from the top registers' mean arrival, which the
flow reads at 801.4 ps at global route, while the front end's clock pin reads 436.9 ps; at the
tree step the mean read 587.5 ps with the front end's registers 2.4 ps from it. The flow's
estimate of the top's register tree grows more from the tree step to global routing than the
partitions' trunks do; in the base, sign-off read the top's tree about 100 ps earlier than the
flow at SS (closure record, Sign-off timing on run 21's first pass). Sign-off has not judged a
revised database, so whether the -16.7 ps is real is not known. The run was not taken to
detailed routing in this session.

The base's flow keeps its detour, since its scripts stay as they are for the late change and
its path meets timing (+12.6 ps at global route); the base's own scan outputs are listed as a
weakness.


Revised run 11: detailed routing, the ECO round and sign-off
------------------------------------------------------------

Revised run 11 was taken on from its global route (5_1_grt.odb) through detailed routing, fill,
the final stage and GDS on 13 threads (``flow/run.sh integrator do-5_2_route FLOW_VARIANT=revised11
... NUM_CORES=13`` and the later stages, the flow files of build/revised-flow-r23c, that is
commit 08dfcae's patches)::

   [INFO DRT-0199]   Number of violations = 14239.   (first pass; then 1922, 1399, 31, 4, 3, 3, 0)
   [INFO DRT-0267] cpu time = 38:41:33, elapsed time = 03:29:59, memory = 19041.12 (MB), peak = 23121.24 (MB)
   Total wire length = 603648 um.

=====================================  ==========================  ==========================
routed top                             top run 23 (base)           revised run 11
=====================================  ==========================  ==========================
die                                    491.616 x 230.040 um        491.616 x 207.036 um
instances at the final stage           42,141                      44,504
timing-repair buffers                  7,350                       10,499
hold buffers from the tree step        2,299                       5,228 + 76
utilization, macros included           73.2%                       81.7%
clock tree / global route              17 min (12) / 58 min (12)   14 min (4) / 1 h 15 min (4)
detailed routing                       4 h 16 min on 13 threads    3 h 30 min on 13 threads
first-pass violations, passes          13,983, 7 passes            14,239, 8 passes
wire                                   586,458 um                  603,648 um
=====================================  ==========================  ==========================

Sign-off's timing group on the routed database (build/signoff/revised11-timing) failed one
item: setup -21.7 ps at SS in the function mode, 8 of 20,395 endpoints, all from AXI read-data
ports into the R input FIFO (``axi_rdata[206]`` to ``u_r_input.slot_0_data[206]``); every other
timing item passed (hold +7.2 ps at FF, +19.1 ps at TT, +25.2 ps at SS; port-register skew 23.1,
17.1 and 13.4 ps at SS, TT and FF; clock slew 29.2 ps at TT; data slew within the limit). The
worst path runs from the port through nine BUFx2 cells, eight of them hold buffers
(hold14146, hold10157, ...), into the flop: about 330 ps of buffers against the 470 ps input
budget. The revised tree's hold step inserted 5,228 buffers against the base's 2,299, and the
flow's view read -21.3 ps on the same path, so the two views agree.

The ECO round of ``make integrator-revised-eco`` (slew step and setup step with
``ECO_SETUP_SLACK=8``; round revised11-eco, three threads) found no slew pin and sized twelve
cells on the worst paths, ten of them those hold buffers::

   [INFO FLW-0070] routed: setup WNS -21.3 ps, TNS -82.6 ps; hold WNS 6.7 ps
   [INFO FLW-0123] setup -21.3 -> -10.9 ps: hold10158 BUFx2_ASAP7_75t_L -> BUFx10_ASAP7_75t_L
   ...        (ten more BUFx2 -> BUFx3, each 0.2 to 2.9 ps)
   [INFO FLW-0123] setup 0.2 -> 2.0 ps: clockslew_29389 BUFx4_ASAP7_75t_L -> BUFx10_ASAP7_75t_L
   [INFO FLW-0124] setup 2.0 ps at u_r_input.slot_0_data[203]$_DFF_P_/D: no size change gains 0.1 ps
   [INFO FLW-0070] resized: setup WNS 2.0 ps, TNS 0.0 ps; hold WNS 8.0 ps
   [INFO FLW-0071] 17 nets rerouted
   [INFO FLW-0085] changed nets routed in 285 s, 0 violations
   [INFO FLW-0091] 38237 held nets compared, 0 differ
   [INFO FLW-0092] 17 changed nets compared, 0 differ

It stopped at 2.0 ps, short of its 8 ps aim, because no single size change on the path gained
0.1 ps more. One of the twelve, clockslew_29389 (1.8 ps of the gain), is a buffer of the clock
slew step on the clock path of the register that the constraints take as the input budgets'
reference (``at_mean_arrival clk``, the register nearest the mean arrival). In the round's
session that reference stays the register chosen when the constraints were read, so the step
could gain by speeding that register's clock. Sign-off reads the constraints again on the new
database and picks its reference afresh, so its figures below do not rest on the round's choice,
but the step should leave clock cells alone; it is listed below as a weakness.

The whole sign-off run on the round's database (``signoff run signoff/integrator_revised.toml
-j 13 --record -D base=.../r23 -D results=.../revised11-eco``, build/signoff/revised11-eco-full)
passes setup and hold at every corner and mode (setup +1.1 ps at SS, +102.3 ps at TT, +146.0 ps
at FF; hold +8.16 ps at FF, +19.3 ps at TT, +25.45 ps at SS), electrical (13 of 13), clocks,
constraints, frozen (logic, ports and pin order against top run 23), structure, function,
coverage, mutants, gate-level simulation, equivalence, placement, grid, macros, power and LVS.
It fails two checks::

   FAIL  ir           1 of 2 items passed, 2344 s
           fail drop/VSS: 2.0163 % (at most 2), 14.1 mV at u_lane_3 (349.794, 70.841)
   FAIL  routing      5 of 7 items passed, 2551 s
           fail rules/Corner_Spacing/M2: 1 ...: net14541 and net9964 at 488.658 20.079 um
           fail rules/Corner_Spacing/M3: 5 ...: _09750_ and net9964 at 480.267 34.531 um, ...

- The IR item is the tool row's model point at a lane's supply node (VDD passes). The row
  ``integrator_revised:ir`` was added to signoff/pending while the run was going, and the run
  did not take it; the ir check run alone with the row in place (build/signoff/revised11-eco-ir)
  reads the same 2.0163% and ends ``SIGNOFF PARTIAL ... open: ir``.
- The six corner spacings lie in the east column's south end (x 480 to 489 um, y 18 to 35 um),
  and each pairs a net that the round rerouted (net9964, net10155, net10157, net9453, net9976,
  net259 side) with one that it held. The held-net route gives the router the held nets as
  special wiring, and the router's own count was 0. The likely cause is that the router does
  not apply its corner-spacing rule against special wiring as sign-off's rule check applies it
  between two signal nets; that was not confirmed in the router. The
  rounds on run 23 (two and four nets) passed the same routing check; this round rerouted
  seventeen nets in a denser corner. A follow-up round (revised11-eco2) releases both nets of
  each pair (``ECO_REROUTE``, eleven nets) and routes them again with the rest held; its router
  count is again 0 (FLW-0085), but sign-off's routing check on it
  (build/signoff/revised11-eco2-routing) finds seven corner spacings, again each between a
  rerouted net (net7195, a 65-pin net, and net16572) and a held one::

     FAIL  routing      5 of 7 items passed, 1358 s
             fail rules/Corner_Spacing/M2: 1 ...: _18455_ and net7195 at 482.064 15.831 um
             fail rules/Corner_Spacing/M3: 6 ...: _18415_ and net7195 at 486.927 7.697 um, ...

  So releasing the pairs only moves the markers to the next held neighbours: the held-net route
  does not keep corner spacing to held wiring, and a round that reroutes more than a few nets in
  the east column's dense south end needs a route in which the changed nets' neighbours are
  routed nets too (for example every net inside the changed nets' guide boxes released), or a
  check of sign-off's rule in the route step itself. That is not done. The deck and the rest of
  sign-off were not run on revised11-eco2.

Revised run 11 with the near-net route: revised11-eco4
------------------------------------------------------

The ECO route step now keeps every held net within 1 um of a changed net's guides as an ordinary
net with its wires and checks the router's markers around the changed nets before and after
(runs/integrator/eco.rst, Near nets and the router's check). Round revised11-eco4 is
revised11-eco's round database and guides (the same twelve cells and seventeen nets) routed
again by that step on 12 threads, then the flow's final report and GDS (2 threads)::

   [INFO FLW-0106] 42 markers of the router's check in 2 areas around the changed nets before routing, 72 s
   [INFO FLW-0107] 4108 routed nets near the changed nets stay ordinary nets with their wires
   [INFO FLW-0110] 0 violations on changed or released nets, 507 between held nets alone set aside
   [INFO FLW-0085] changed nets routed in 2340 s, 0 violations
   [INFO FLW-0091] 38237 held nets compared, 0 differ
   [INFO FLW-0108] 0 new markers of the router's check in 2 areas, 22 s

Its route ran the router's own schedule, whose second and third passes may rip up wired nets at
violations: 53 of the near nets' wiring in the scratch DEF differs from the round's, and the
splice keeps the round's wiring for them (FLW-0091 compares every held net with the round's
DEF). The changed nets were thus routed against neighbours that the final database does not
have in 53 places; the router's check around the changed nets and sign-off's routing check and
DRC deck read no new marker, so the database stands on those checks. Three passes all in rip-up
mode INCR, which routes only nets without wires, were tried on the base's round (ecoA4) and
stopped there on a pin without an access point, as the router's schedule did, so the step keeps
the router's schedule (runs/integrator/eco.rst, Near nets and the router's check).

The whole sign-off run on it (``signoff run signoff/integrator_revised.toml -j 9 --record -D
base=.../r23 -D results=.../revised11-eco4``, build/signoff/revised11-eco4-full, at commit
``2092201``) ends::

   PASS  routing      6 of 6 items passed, 1534 s
   OPEN  ir           1 of 2 items passed, 1751 s
           fail drop/VSS: 2.0163 % (at most 2), 14.1 mV at u_lane_3 (349.794, 70.841) [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 2097 s
   PASS  drc          3 of 3 items passed, 5475 s
           note: the deck ran on 210 of the die's 1050 windows; --seed draws others
   SIGNOFF OPEN integrator_revised (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

=====================================  =========================  =========================
sign-off item                          revised11-eco (held)       revised11-eco4 (near nets)
=====================================  =========================  =========================
setup at SS / TT / FF (ps)             +1.1 / +102.3 / +146.0     +0.7 / +102.2 / +146.1
hold at FF / TT / SS (ps)              +8.16 / +19.3 / +25.45     +8.38 / +19.1 / +25.2
port-register skew SS / TT / FF (ps)   23.1 / 17.1 / 13.4         23.1 / 17.1 / 13.4
clock slew at TT                       29.2 ps                    29.2 ps
data slew, worst at SS                 308.2 ps (place6973/A)     308.2 ps (place6973/A)
routing                                fail: 6 corner spacings    pass, 0 violations, 603,640 um
DRC deck                               fail                       pass (210 of 1,050 windows)
IR drop VDD / VSS                      1.94% / 2.0163%            1.94% / 2.0163% (tool row)
power at TT                            250.4 mW                   250.4 mW
verdict                                SIGNOFF FAIL (27 pass)     SIGNOFF OPEN (29 pass, ir open)
=====================================  =========================  =========================

Every check passes but the IR tool row, whose model point reads as on revised11-eco, so the
revised outline is not signed off. The run is recorded in runs/signoff.csv (integrator_revised
rows) and replaces revised11-eco's there. The DRC deck samples windows (210 of 1,050 on this
die); a run with another --seed was not made.

The project's flat timing on that sign-off folder (``make check-flat-timing-revised
INTEGRATOR_REVISED_SIGNOFF=build/signoff/revised11-eco4-full``, build/checks-eco4) fails the
function mode at SS as on revised11-eco: -13.27 ps on 38 endpoints (revised11-eco: -14.6 ps on
42), the worst ``axi_rdata[203]`` to ``u_r_input.slot_0_data[203]``, against its own mean; hold
passes at every corner (FF: +0.67 ps inside the front end, +2.72 ps inside the lanes), and the
other corners and the shift mode pass (pending row check-flat-timing-revised). A second draw of
the DRC deck's windows (``--only drc --seed 2``) was started and stopped unfinished at 36 of 210
windows, to land.

Make's revised round with the setup step leaving clock cells alone sizes thirteen cells and
reroutes eighteen nets (revised11-eco3's round; see runs/integrator/eco.rst). Its first route
(revised11-eco5, 7,763 near nets) was stopped in its first pass to free the machine.

Make's revised round: revised11-eco5
------------------------------------

revised11-eco5 is make's revised round at commit ``495adab``: ``ECO_ROUTE=held ECO_RESIZE=auto
ECO_SETUP_SLACK=8 scripts/eco.sh integrator revised11 revised11-eco5`` with the revised flow's
settings, 12 threads. Its resize and setup steps gave the same thirteen cells as revised11-eco3
(setup in the round's own view from -21.3 to +2.4 ps, FLW-0124; no clock cell), 18 changed
nets. Its route stopped in the router's third pass on DRT-1231, a near net's pin; with near nets
the route step now stops the router after two passes (runs/integrator/eco.rst, Two router passes
with near nets), and the route and splice steps ran again on its export: 0 violations on the
changed nets, route step 1,412 s, 0 new markers of the router's check, then the final report and
GDS (finished 8 min after the splice).

The whole sign-off run on it (``signoff run signoff/integrator_revised.toml -j 11 --record -D
base=.../r23 -D results=.../revised11-eco5``, build/signoff/revised11-eco5-full, at commit
``495adab``, 70 min) ends::

   PASS  slack        30 of 30 items passed, 216 s
   PASS  routing      6 of 6 items passed, 1346 s
   PASS  lvs          7 of 7 items passed, 1839 s
   OPEN  ir           1 of 2 items passed, 1857 s
           fail drop/VSS: 2.0163 % (at most 2), 14.1 mV at u_lane_3 (349.794, 70.841) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2868 s
   PASS  drc          3 of 3 items passed, 4203 s
           note: the deck ran on 210 of the die's 1050 windows; --seed draws others
   SIGNOFF OPEN integrator_revised (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

=====================================  ==========================  ==========================
sign-off item                          revised11-eco4              revised11-eco5 (make)
=====================================  ==========================  ==========================
cells sized in the round               12 (one clock buffer)       13 (no clock cell)
near nets, router passes, route step   4,108, three, 2,340 s       7,763, two, 1,412 s
setup at SS / TT / FF (ps)             +0.7 / +102.2 / +146.1      +1.85 / +93.7 / +139.7
hold at FF / TT / SS (ps)              +8.38 / +19.1 / +25.2       +7.15 / +19.1 / +25.2
port-register skew SS / TT / FF (ps)   23.1 / 17.1 / 13.4          23.1 / 17.1 / 13.4
clock slew at TT                       29.2 ps                     29.2 ps
data slew, worst at SS                 308.2 ps (place6973/A)      308.2 ps (place6973/A)
routing                                pass, 0, 603,640 um         pass, 0, 603,645 um
DRC deck (210 of 1,050 windows)        pass                        pass
IR drop VDD / VSS                      1.94% / 2.0163%             1.94% / 2.0163% (tool row)
power at TT                            250.4 mW                    250.4 mW
verdict                                SIGNOFF OPEN (29 pass)      SIGNOFF OPEN (29 pass)
=====================================  ==========================  ==========================

The worst setup path at SS is ``axi_rdata[152]`` into the R input FIFO (+1.85 ps), the worst
hold at FF ``scan_in[4]`` into lane 1's scan input (+7.15 ps). Without the clock buffer that
revised11-eco4's round sized, the revised clock reaches the top's registers 12.2 ps later at SS
(mean 684.3 against 672.1 ps, hand-off's constraint sessions, doc/integration.rst), and the
typical and fast corners lose 6 to 9 ps of setup margin; SS gains 1.2 ps. The run is recorded in
runs/signoff.csv and replaces revised11-eco4's there: revised11-eco5 is the database that make's
revised round gives at this commit, and the revised hand-off (``make integrator-revised-handoff
HANDOFF_REVISED=.../revised11-eco5``, build/handoff/revised) is taken from it.

The project's own checks on the revised top:

- Pin comparison (``make check-pins-revised`` on revised run 11 against top run 23): ``PINS PASS
  865 pins``; 682 east and 68 west pins at their base chip positions, 115 south pins in order,
  moved north by 23.004 um in the chip's frame.
- Floorplan check with the revised configuration: ``FLOORPLAN PASS`` (channels at most 12 um,
  every west and east pin in the base's northern nine tenths, layers, scan chains).
- Target check on revised run 11's timing group (build/checks-revised11, before the round):
  ``TARGETS PASS`` (SLVT share 1.25% of 158,812 cells; SRAM lead at SS, TT and FF within each
  partition's range, 1,049 s).
- Scan shift simulation on the same folder: ``SCAN SHIFT PASS`` (12 chains, 9,085 cycles,
  79,564 bits compared, 0 errors, 3,120 s). The round changes cell sizes only.
- IR estimate (``make check-ir-revised`` on revised11-eco-full, and again on
  revised11-eco5-full, build/checks-eco5): ``IR PASS``, top share at most 1.69% (u_lane_3's VSS),
  2.68% with a partition's own drop, on both.
- Flat timing on revised11-eco5-full (build/checks-eco5) fails at SS in the function mode only:
  setup -26.89 ps on 114 endpoints, the worst from ``ing_data[52]`` into the front end's ingress
  (then ``ing_valid`` -19.30 ps and ``axi_rdata[152]`` -13.28 ps), against the check's own mean;
  sign-off passes them at +1.85 ps. The top's clock reaches its registers and the lanes' pins 12 to 14 ps
  later at SS than on revised11-eco4, whose round sized a clock buffer, while the front end's
  clock pin is unchanged (414.6 ps, doc/integration.rst); the input budgets count from a mean
  that moved later, against the same capture clock in the front end. Hold passes at every corner (FF: front end
  +0.67 ps, lanes +2.72 ps), and the shift mode and the typical and fast corners pass (pending row
  check-flat-timing-revised).
- Flat timing with the budgets counted from the mean over the top's own registers
  (runs/integrator/closure.rst, Flat timing's budget reference), on revised11-eco5-s10, the whole
  sign-off folder of the same database (build/checks-s11): setup at SS in the function mode
  -11.76 ps and -4.17 ps on two endpoints, from ``ing_data[52]`` into the front end's
  ``u_ingress.entry_pixels[88]`` and from ``ing_valid`` into its ``u_ingress.write_pointer``; the mean is 684.3 ps over the top's 9,027 registers against
  696.3 ps over all 29,027. Hold passes at every corner and the shift mode passes (pending row
  check-flat-timing-revised).
- Flat timing on revised11-eco-full fails at SS in the function mode only: setup -14.6 ps on 42
  endpoints (before the round -36.8 ps on 117), the worst from ``axi_rdata[152]`` into the R
  input FIFO, against the check's own mean, which takes in the partitions' registers; sign-off
  passes them at +1.1 ps. Hold passes at every corner, inside each partition too (FF: front end
  +0.67 ps, lanes +2.72 ps, the base's figures), and the shift mode and the typical and fast
  corners pass (pending row check-flat-timing-revised).

Ports into the front end
------------------------

The flat check's two misses on revised11-eco5 (budgets from the top's own registers) lie on the
west ingress ports. A flat session with flow/integrator/probe_ingress.tcl
(``scripts/flat_timing.sh --extra``, function mode at SS and FF, build/checks-s12/flat-probe-revised)
gives each path's parts. On the worst one the top holds the port wire and one hold buffer
(hold11298, BUFx6f_ASAP7_75t_SL, 21.3 ps with the port), and the front end the rest: three hold
buffers, its input buffer and an AO21 (140.7 ps), captured through 210.9 ps of its own clock tree
from its pin. Hold on the same ports' paths at FF reads +26.35 ps (``ing_data[52]``) and
+18.59 ps (``ing_valid``, behind hold11067).

A round that took both hold buffers out and let each port drive the front end's pin
(``ECO_UNBUFFER``, commit fd0a9c8, from revised11-eco5 to revised11-eco6 with the held-net route)
rerouted the two nets in 48 s with no violation::

   [INFO FLW-0129] hold11298 (BUFx6f_ASAP7_75t_SL) taken out, net11295 deleted
   [INFO FLW-0129] hold11067 (BUFx6f_ASAP7_75t_SL) taken out, net11064 deleted
   [INFO FLW-0071] 2 nets rerouted
   [INFO FLW-0108] 0 new markers of the router's check in 2 areas, 10 s

Its first version called ``remove_buffers`` with the two instances, which took out 13,345
buffers (RSZ-0026); that run was stopped, and the round moved the loads itself.

========================================  ===================  ===================
flat timing, function mode                revised11-eco5       revised11-eco6
========================================  ===================  ===================
setup at SS, ``ing_data[52]``             -11.76 ps            -2.12 ps
setup at SS, ``ing_valid``                -4.17 ps             +7.77 ps
hold at FF, ``ing_data[52]``              +26.35 ps            +20.79 ps
failing endpoints at SS                   2                    1
========================================  ===================  ===================

The port now sees the front end's pin and 3.5 fF of wire and pin load, so its own delay rose
from 3.9 to 10.4 ps, and the path gained 9.6 ps instead of the buffer's 17.5 ps. The whole
sign-off run on revised11-eco6 (build/signoff/revised11-eco6-s12) then failed its electrical
check on the sign-off command's rule that a buffer stands between every port and the logic::

   FAIL  electrical   12 of 13 items passed, 364 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: ing_data[52], ing_valid

The run was stopped there, before it wrote any figure, and the round was taken back (commit
7d2ed7c). Of the other checks that had finished, slack, clocks, routing, LVS and nineteen more
passed and ir stayed open on its tool row; the gate-level runs, mutants and DRC had not
finished. So the top
cannot close the ``ing_data[52]`` path alone: with no cell between the port and the front end's
pin it still misses by 2.12 ps, and the port buffer that sign-off asks for costs at least the
delay of a buffer. What is left is the front end's own input path, which is final, and the revised
top's clock branch to the front end.

That branch holds six delay buffers ahead of its trunk (clock_delay_u_frontend_0 to _4 are
BUFx4_ASAP7_75t_L). Their RVT variants have the same LEF on the routing and cut layers, so a
swap needs no reroute. flow/integrator/probe_frontend_clock.tcl swaps them one by one in a flat
session on revised11-eco5's sign-off folder (build/checks-s12/flat-probe-frontend-clock, function
mode) and reads the worst slack through the front end's pins:

=============  ================  ================  ================  ================
RVT buffers    into, setup SS    into, hold FF     out, setup SS     out, hold FF
=============  ================  ================  ================  ================
none           -11.76 ps         +15.93 ps         +118.86 ps        +11.06 ps
1              -5.06 ps          +13.60 ps         +111.36 ps        +13.14 ps
2              +1.89 ps          +11.22 ps         +103.55 ps        +15.25 ps
3              +8.83 ps          +8.84 ps          +95.74 ps         +17.36 ps
=============  ================  ================  ================  ================

Each swap moves the front end's clock about 7 ps later at SS and 2.3 ps at FF. Three swaps clear
the flat miss with 8.8 ps of hold left into the front end at FF, and hold out of it grows. The
swap was not made: it needs a round of the footprint-keeping ECO with named cells, sign-off's
view-based hold on the same ports, and the whole revised sign-off again (about 90 minutes on 12
jobs), which did not fit before this record. The pending row check-flat-timing-revised stays, on
revised11-eco5.

Revised run 12: the mended RTL
------------------------------

Revised run 12 is the revised outline on top run 24's netlist and final scan order (the mended RTL
of commit ``ace31d7``), taken through ``make integrator-revised-cts REVISED_JOBS=3
REVISED_BASE=<absolute path of the base's results>``; the absolute path makes make take the base
as it stands rather than build the base's tree again. The chains came out in the base's order
(make compares them). Global placement took 5.6 min, the tree step 19.8 min on three threads. The
detailed placement reads setup -26.7 ps at SS in the flow's view (base run 24: +7.15 ps), and
the tree step's two hold repairs inserted 4,860 and 268 buffers (base run 24: 2,676 and 959).
Global routing was started on six threads (``flow/run.sh integrator do-5_1_grt
FLOW_VARIANT=revised ...``, as make's revised stage runs it); its routing took 43 min 47 s and
ended at 756,100 um, and its repair had not finished when the run was stopped, so the revised
outline has no global-route figure, no detailed route and no sign-off on the mended RTL.

The stage was run again from the tree's database on eight threads (``flow/run.sh integrator
do-route FLOW_VARIANT=revised PROJECT_DIR=... DESIGN_CONFIG=<build/revised-flow's config.mk>
NUM_CORES=8 BASE_SCAN_ORDER=<the base's scan order>``, log kept outside the build folder). The
first global route needed 24 extra iterations and ended with no overflow (GRT-0096: M2 40.6%,
M3 32.3%, M4 43.3% used), 756,100 um, in 38 min 44 s, the same figures as the first attempt. The
repair after it (repair_design on global-route parasitics) inserted 1,846 buffers in 888 nets
and resized 199 cells (349 slew and 871 long-wire violations found), and detailed placement
moved cells 0.1 um on average. The incremental global route of the repaired nets
(``global_route -end_incremental``) then did not end: after about 2 h it had only taken the
non-default rule off 15 clock nets, one by one, to reduce congestion (GRT-0273: the clock-gate
nets of ``u_regfile``'s homography bytes, ``clknet_0_u_regfile.g_byte[N].g_homography[M]`` and
their gates' outputs), and it was stopped with no 5_1_grt.odb. The first attempt's log
(build/integrator/logs/asap7/integrator/revised/5_1_grt.log, written when it was stopped) ends at
the same command. Revised run 11 on the earlier RTL came through the same step with 1,817
buffers (1 h 15 min for the whole stage on four threads), so the mended RTL's revised top sits
just past what the incremental route resolves.

flow/integrator/probe_revised_grt.tcl repeated the stage up to the repair on the same database
(``flow/run.sh integrator run FLOW_VARIANT=revised ... NUM_CORES=6
RUN_SCRIPT=.../probe_revised_grt.tcl``) and then routed every net again from scratch in place of
the incremental route. The first global route took 2,509 s (24 extra iterations, 756,100 um,
as before), the repair 2,236 s (1,846 buffers in 888 nets, 199 cells resized; it wrote
build/integrator/results/asap7/integrator/revised/5_1_probe_repaired.odb), detailed placement
3 s. The full route after the repair then ran all 30 extra iterations without clearing its
overflow, took the non-default rule off one clock net
(``clknet_0_u_regfile.g_byte[0].g_homography[1].homography_clk``, GRT-0273) and started its 30
iterations again; it was stopped there to end the session, with no figure of the overflow
(the congestion report is written only at the route's end). So the incremental route is not
the cause: with the repair's buffers in, the revised top's global route no longer clears its
overflow within the router's 30 iterations, and the router's fallback takes off one clock
net's rule per round of 30. Not yet tried: reading where the incremental
route overflows (its congestion report is only written at its end), the tree built with
``-apply_ndr none`` (``signoff help closing`` gives it for another stop, ODB-0445), and
lower global-route layer adjustments over the regfile's region.
