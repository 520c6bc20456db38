ECO rounds on the routed top
============================

The ECO stage (scripts/eco.sh with flow/integrator/eco.tcl) takes run 14's routed database,
repairs slew, setup and hold, legalizes the new and resized cells with every unchanged cell
locked, and routes only the nets that the round changed. Rounds eco2 to eco7 never wrote a
routed database, because the detailed router's first pass stood at about 86,000 violations at
a fifth of the die. This record finds the cause and gives the first round after the fix
(variant ecoP1). Every figure names its folder under build/.

Insertion probe
---------------

flow/integrator/probe_insert.tcl puts 12 BUFx2 cells on run 14 (folder eco-probe1), one on a
routed two-pin signal net in each cell of a 6 x 3 grid over the die, with four in the east
column (for example probe_buffer5 before u_aw_slice.out_data[13] at 485.9, 217.5 um). Fillers
are removed, every other placed cell is set LOCKED around detailed_placement and PLACED again,
as the round does. The probe dumps every instance (name, master, location, orientation, status)
before and after, and the dumps are diffed:

- 12 cells are new, and none of the 39,354 remaining instances changed master, place,
  orientation or status. The 114,603 removed cells are all fillers and decaps.
- detailed_placement moved the 12 buffers by 3.2 um in all, at most 0.7 um.
- Every buffer lies in a row, on the site grid (offset 0) and in the row's orientation
  (six R0, six MX).

The router's first pass on that database (flow/integrator/route_probe.tcl, 4 threads) found an
access point for every pin and reached 20% with 75 violations::

   #stdCellPinNoAp        = 0
   #macroNoAp             = 0
       Completing 10% with 0 violations.
       Completing 20% with 75 violations.

DRT-1231 and DRT-0073 did not appear. Inserted and legalized cells therefore route, and no
existing cell moves or flips.

Pin access on eco4
------------------

flow/integrator/probe_access.tcl reads the access points stored in eco4's unrouted database
(eco-probe2), runs pin_access again, and lists every pin whose preferred access point changed.
Two pins of routed nets changed (clkload273/A and clkload669/A, both still on their pin), and
the other 16 belong to the 11 resized cells, whose nets were unrouted already. No pin was left
without an access point. Lost pin access does not explain the count either.

Cause
-----

The rounds extracted parasitics in the same session as the edits, before repair. OpenRCX
orders every routed wire into one tree per net before it extracts, and in doing so drops the
router's patch shapes. flow/integrator/probe_extract.tcl counts the wire encoding of run 14 before
and after extract_parasitics alone (eco-probe1):

======================  ================  ================
run 14, 32,084 nets     before            after extraction
======================  ================  ================
paths                   806,651           32,084
vias                    406,753           406,753
patch rectangles        66,849            0
======================  ================  ================

eco4's unrouted database has no patch rectangle in any of its 31,682 routed nets, so every
untouched net went back to the router without its patches, and the first pass flagged them all
(85,349 to 86,461 violations in eco2 to eco7, whatever the number of new cells). The flow's own
final report writes 6_final.odb before it extracts, so run 14's database keeps its patches.

Fix
---

- scripts/eco.sh runs eco.tcl twice. The first session (ECO_SPEF_ONLY) extracts and writes
  eco_source.spef, then exits without writing the database. The round reads that SPEF.
- The round extracts again only after it has written 6_1_fill.odb and its SDC, for its own last
  report.
- The router runs on 4 threads.

The round's view of run 14 now matches sign-off's. Before repair it reads hold -13.3 ps, and
sign-off on run 14 reads -13.3 ps at FF. For setup it reads -40.5 ps against sign-off's -42.0 ps.
The rounds with extraction in the session had read hold -53 to -89 ps. The clock-slew step also
finds its nets now. Seven leaves of lane 1's mover branch get a BUFx12, where eco7 found
none.

Round ecoP1
-----------

ecoP1 (scripts/eco.sh integrator base ecoP1) is eco7 with the fix. Repair in its own view at SS
and FF:

=======================================  =========  ===============
ecoP1, function mode                     before     after repair
=======================================  =========  ===============
setup WNS                                -40.5 ps   +7.3 ps
hold WNS                                 -30.9 ps   +15.0 ps
slew violations                          47 pins    19 buffers, 9 resized
hold buffers                                        762
cells legalized                                     3,149 (at most 37.2 um)
nets rerouted                                       6,284 (largest 70 pins)
=======================================  =========  ===============

Router's first pass, violations at each tenth of the die:

============================================  =======  =======  =======
database                                      10%      20%      30%
============================================  =======  =======  =======
run 14 unchanged                              0        15
run 14, 400 reworked nets unrouted, no fill   0        35       518
run 14, 12 BUFx2 inserted (eco-probe1)        0        75
eco4 (wires extracted in the session)         0        86,461
eco5 (the same)                               0        86,461   618,598
eco7 (the same, 866 BUFx2-class buffers)      0        86,255
ecoP1 (SPEF from its own session)             0        699
============================================  =======  =======  =======

Later rounds
------------

ecoP1's first attempt was stopped at 30% of the first pass (3,825 violations after 45 minutes on
4 threads) to free memory for the base's routing. It was run again on 12 threads with the slew
repair given the flow's margins and a 150 um wire limit: repair then buffered 551 routed nets
(1,052 buffers), and the first pass stood at 57,929 violations at a fifth of the die after
10 minutes, so the round was stopped and the wire limit taken out of the ECO round. Round ecoP2
repairs slew with the margins alone (97 buffers in 96 nets) and hold as before (760 buffers),
and reached 2,748 violations at 20% after 8.5 minutes on 12 threads.

============================================  =======  =======  =======
database                                      10%      20%      30%
============================================  =======  =======  =======
ecoP1 again, 150 um wire limit                0        57,929
ecoP2, slew margins only                      0        2,748    7,699
============================================  =======  =======  =======

Why splitting 551 routed nets raised the count twentyfold was not examined. ecoP2 then stood at
7,699 violations at 30% after 19.5 minutes, about what a fresh first pass of the whole top reads
at that share (run 14: 3,356 at 30%, run 20p: 3,452), with 18 GB of memory. The router's first
iteration reworks every window of a routed database, so an ECO round on the top costs about as
much as routing it again. The sign-off command's help (closing, ECOs) gives a cheaper way, not
yet tried here: in a scratch session from the DEF, make every untouched net special with its shapes
as special wires, route only the changed nets, and splice their wiring back.

Routing the changed nets only
-----------------------------

With ECO_ROUTE=held in the environment, the round stops after its edits, writes
eco_unrouted.odb as a dry round does, and flow/integrator/eco_route.tcl routes the changed nets
in three sessions of their own (ECO_ROUTE_STEP):

- export writes the round's database as DEF, and lists every net without wires that has the
  round's guides (the changed nets) together with those guides.
- route reads the platform and partition LEFs and that DEF into a scratch session. Every other
  routed net becomes special, and each of its segments, vias and patches becomes a special box.
  The changed nets get their guides back and detailed_route runs with the flow's arguments, so
  the router sees the held wiring as fixed and works on the changed nets alone. The session
  writes its DEF.
- splice reads eco_unrouted.odb, encodes the changed nets' wiring from the scratch DEF into it,
  and checks the result (below). Fill, global_connect, 6_1_fill.odb and its SDC follow as in
  the round, and eco.sh's final report and GDS run on that database.

The scratch session starts from the DEF because the sign-off command's help (closing, ECOs)
reports a crash when nets are made special in the database itself.

Round ecoS1 is ecoP2's round on run 14 (12 threads)::

   ECO_DRY=1 scripts/eco.sh integrator base ecoS1 NUM_CORES=12
   flow/run.sh integrator run FLOW_VARIANT=ecoS1 RUN_SCRIPT=$PWD/flow/integrator/eco_route.tcl \
     RUN_LOG_NAME_STEM=6_0_eco_STEP ECO_ROUTE_STEP=STEP NUM_CORES=12

for STEP in export, route and splice, which is what ``ECO_ROUTE=held scripts/eco.sh`` runs. The
extraction and the round took 3 minutes 15 s up to eco_unrouted.odb, and the export 4 s. The
round rerouted 6,507 nets (FLW-0071), and the export found exactly those 6,507 with guides. The
route session held the rest::

   [INFO FLW-0080] 6507 changed nets with guides written
   [INFO FLW-0083] 28778 nets held as special wiring, 1560422 shapes, 55 s

The script counted DEF tokens there (points and RECT keywords as well as boxes), so the figure
is above the number of special boxes. It now counts the boxes it makes: 806,058 for the
32,051 held nets of the test variant ecoS0 below.

Router passes on ecoS1 against run 14's full route (base, 5_2_route.log):

==========  =================  ===========  ==================  ============
pass        ecoS1, violations  ecoS1, time  run 14, violations  run 14, time
==========  =================  ===========  ==================  ============
pin access                     3 min 34 s                       2 min 50 s
0           59,816             16 min 16 s  14,465              54 min 7 s
1           860                14 min 32 s  2,373               1 h 45 min
2           392                3 min 57 s   1,805               46 min 7 s
3           208                2 min 34 s   91                  36 min 44 s
4           185                2 min 14 s   30                  54 min 54 s
5           184                1 min 59 s   19                  29 min 5 s
==========  =================  ===========  ==================  ============

The first pass stands far above a full route's (mostly shorts and end-of-line keep-outs on M5
and cut spacing on V3 to V5), because the router cannot move the held wiring out of the way of
the changed nets. It then falls faster than a full route does, since each later pass only works
on the windows that hold a violation. From pass 3 on the count stood still, nearly all of it on
M2 (after pass 4: 150 shorts, 24 end-of-line keep-outs, 6 spacing). The route was stopped in
pass 6, 48 minutes after the export began, so ecoS1 has no scratch DEF, no 6_1_fill.odb and no final
report or GDS from this method. ECO_ROUTE=held therefore stays off by default.

A count that stops falling against fixed wiring points at conflicts that the router cannot
mend without moving a held net, for example a held M2 wire over a pin of a new or moved cell.
That was not confirmed from ecoS1's markers, because the router writes its report only when it
ends. The test variant ecoS0 below (33 changed nets, no cell moved) was routed the same way with
DETAILED_ROUTE_END_ITERATION=1 on 12 threads in 413 s. Its first pass read 902 violations and
its second 12, and every marker in its report involves a changed net:

- six cut spacing table markers on V6 among the vias of lb_limit[92] alone, and
- one short, one spacing and four end-of-line markers on M2 at (485.4, 35.8) um, between the
  changed net _16006_ and the held nets _16007_ and net6738, in the east column.

Splice checks
~~~~~~~~~~~~~

The splice session stops with an error unless:

- every net with two or more pins has wires,
- every held net's entry in a DEF written from the spliced database equals its entry in the
  export's DEF, line for line, and
- every changed net's routing statements equal those of the scratch DEF.

The checks were tried on a test variant (ecoS0) built from run 14 by a one-off session that is
not kept: every thousandth routed net (33 nets) lost its wires and got guides as the round
builds them, and run 14's own DEF served as the scratch DEF. The splice session, with fill and
extraction, took 222 s there. With the flow's 6_final.def, the splice stopped::

   [INFO FLW-0089] 32 of 33 changed nets spliced
   [ERROR FLW-0090] 1 nets with two or more pins have no wires: leafpad_clkbuf_leaf_15_u_mover_g_lane__2___u_fill_g_slot__1___beat_clk_0_out

That net is in run 14's 6_final.odb but not in its 6_final.def, which is older than the
database. With a DEF written from 6_final.odb the splice passed::

   [INFO FLW-0089] 33 of 33 changed nets spliced
   [INFO FLW-0091] 32088 held nets compared, 0 differ
   [INFO FLW-0092] 33 changed nets compared, 0 differ

Releasing held nets at the violations
-------------------------------------

The route step now reads the router's violations and frees the held wiring around them:

- The first detailed_route stops after pass 2 (-droute_end_iter 2) and writes its report and
  the scratch DEF. Passes 0 to 2 rework every window. Once fewer than about 100 violations
  remain, the router's later passes take windows around the guides of the nets in a
  violation. On ecoS0 below the first such pass went from 5.9 to 16.8 GB within 30 s and was
  stopped, probably because the round's guides cover each net's box on every layer.
- Every held net that a violation names, or that has a special shape within 0.5 um of one on
  the violation's layer (a via counts on both its layers), becomes an ordinary net again. Its
  special wiring is destroyed and it gets guides over its old shapes, widened to whole
  global-routing cells and by one cell more on each side. Routed nets that a violation names
  lose their wires.
- Only the nets without wires keep guides, so that track assignment lays no wires for the
  others. pin_access reads the design again (the router keeps its own copy between calls),
  and one pass (drt::step_dr, rip-up mode INCR) routes the nets without wires against every
  other wire.
- A round that lowers the count rewrites the scratch DEF and eco_released_nets.txt. A round
  that does not is dropped (FLW-0105), and the step runs at most three rounds. It stops with
  FLW-0103 while violations remain, so eco.sh does not go on to the final report.
- The splice destroys each released net's old wires and splices and checks it as a changed
  net (FLW-0104 counts them).

Round ecoS2
~~~~~~~~~~~

ecoS2 is a copy of ecoS1's files (6,507 changed nets), routed by the export and route steps on
6 threads::

   flow/run.sh integrator run FLOW_VARIANT=ecoS2 RUN_SCRIPT=$PWD/flow/integrator/eco_route.tcl \
     RUN_LOG_NAME_STEM=6_0_eco_STEP ECO_ROUTE_STEP=STEP NUM_CORES=6

The job was allowed 12 GB of memory, and both attempts passed that in the router's first pass
and were stopped (their logs are in build/eco-route2):

=======================================  ==============  =============  ============
attempt                                  stopped at      violations     memory
=======================================  ==============  =============  ============
ecoS2, flow's passes, 6 threads          pass 0, >50%    12,484 at 50%  13.5 GB
ecoS2, windows of 3 cells in passes 0-2  pass 0, >20%    5,505 at 20%   12.5 GB
ecoS1, flow's passes, 12 threads         pass 6          184 after 5    15.9 GB peak
=======================================  ==============  =============  ============

The first attempt read exactly ecoS1's counts (2,623 at 20%, 6,074 at 30%, 12,484 at 40%), and
the memory barely depended on the thread count (11.8 GB at 30% on 6 threads, 12.8 GB on 12).
Pin access took 6 min 23 s. The second attempt ran the first passes one by one with windows
of three global-routing cells in place of seven, and its memory rose as fast, so that form
was dropped. No violation of ecoS2 was read and no net was released. ecoS2 has no scratch
DEF, 6_1_fill.odb, final report or GDS, and ECO_ROUTE=held stays off by default.

The release step alone was tried on ecoS1's report after pass 5 (184 violations), in a
session that held the nets, read that report and stopped after the release
(build/eco-route2/test_release.log):

- Every violation lies between a changed net and a held net (182) or between a changed net
  and a cell (2). They name 150 held nets.
- With the 0.5 um reach, 1,764 held nets were released in 15 s, with 117,462 guides.

Test variant ecoS0
~~~~~~~~~~~~~~~~~~

ecoS0's round database and guides (33 changed nets, no cell moved) were routed again by the
new route step on 3 threads, in build/eco-route2/s0 (the same command with RESULTS_DIR,
REPORTS_DIR, LOG_DIR and OBJECTS_DIR pointing there):

=====================================  ==========  ===========  ===========
step (last run)                        violations  time         memory
=====================================  ==========  ===========  ===========
holding 32,051 nets (806,058 boxes)                39 s
pin access                                         1 min 54 s
pass 0                                 902         8 min 5 s    6.0 GB
pass 1                                 12          10 min 43 s
pass 2                                 6           16 s         6.5 GB peak
release round 1, pin access                        2 min 46 s
release round 1, INCR pass             730         9 min 1 s    6.2 GB
=====================================  ==========  ===========  ===========

The six violations left after pass 2 are cut spacing on V6 among the vias of lb_limit[92]
(y = 156.13 um), with no other net named::

   violation type: Lef58CutSpacingTable
           srcs: net:lb_limit\[92\]
           bbox = (134.0160, 156.1280) - (134.0480, 156.1600) on Layer V6

No held shape lies within reach, so round 1 released no net and only unrouted lb_limit[92].
Its one INCR pass routed that net again with 730 violations, every one of them naming
lb_limit[92] (76 also name VSS and 16 VDD): shorts on M4 and M5 (103 and 206), spacing on M6
and cut spacing on V4 to V6. A single pass leaves the net as raw as the first pass of a full
route leaves it (902 on ecoS0), and the step has no pass that repairs only the rerouted nets.
The same 730 came before the guides of the routed nets were cleared, so track assignment is
not the cause. In the last run the step dropped the round and stopped (route 2,072 s)::

   [INFO FLW-0085] changed nets routed in 1279 s, 6 violations
   [INFO FLW-0101] release round 1: 0 held nets released, 1 routed nets unrouted, 15 s
   [INFO FLW-0102] release round 1 routed in 732 s, 730 violations
   [WARNING FLW-0105] release round 1 left 730 violations against 6 and is dropped
   [ERROR FLW-0103] 6 routing violations remain after 1 release rounds

The scratch DEF and the empty list of released nets are those written after pass 2. The
splice ran on them to check its changed code (127 s), although the six violations remain, and
wrote 6_1_fill.odb in that folder::

   [INFO FLW-0104] 0 released nets join the changed nets
   [INFO FLW-0089] 33 of 33 changed nets spliced
   [INFO FLW-0091] 32088 held nets compared, 0 differ
   [INFO FLW-0092] 33 changed nets compared, 0 differ

check_antennas found no violation. The final report and GDS were not run on it, since the
database is not clean.

Open points of the release rounds:

- No round of ecoS1's size has passed the router's first pass within 12 GB, so the rounds
  have never run on a real ECO round, and no ECO round has a routed database yet.
- Held nets were released only in the session on ecoS1's report, which stopped there. No
  released net has been routed or spliced, so the splice has read only an empty list of them.
- A release round routes with one INCR pass. The router's own schedule for a partly routed
  design runs three such passes with a growing marker cost, which was not tried. The reach of
  0.5 um and the guide margin of one cell were not varied.
- The V6 violations of lb_limit[92] name no second net. Whether the other shapes are the M6
  to M7 strap vias was not confirmed.

Footprint-keeping rounds
------------------------

With ``ECO_MODE=swap`` the round changes masters only. Each output pin over the slew limit less
``ECO_SWAP_MARGIN`` (default 10 ps) gets its cell at a faster threshold voltage (R, then L, then
SL), and only where the faster cell's LEF has the same size, the same pin shapes and the same
obstructions on the routing and cut layers. The kit's threshold variants differ only in their
implant obstructions (``LVTN`` against ``SLVTN`` on INVx1), which the router does not see, so no
cell moves, no wire changes and nothing is routed again. A swap that lowers the worst hold slack
by more than 0.5 ps is taken back, and a pin that no swap brings under the limit is listed. The
round writes 6_1_fill.odb as it stands, and eco.sh's final report and GDS follow. These are the
first ECO rounds that wrote a routed database.

Both rounds ran on top run 21n's final database (first detailed pass, nets renamed), one thread
each::

   ECO_MODE=swap scripts/eco.sh integrator r21n ecoV1 NUM_CORES=1
   ECO_MODE=swap ECO_SWAP_MARGIN=0 scripts/eco.sh integrator r21n ecoV2 NUM_CORES=1

The round's view on the routed parasitics reads the pin exactly as sign-off's timing group does
on run 21n (371.8 ps at SS, 27.69 fF of wire and the lane pin's 1.10 fF on a net from (448, 102)
to (422, 132) um, so the wire runs about twice the pins' distance)::

   [INFO FLW-0070] routed: setup WNS 7.5 ps, TNS 0.0 ps; hold WNS 6.7 ps
   [INFO FLW-0111] 1 output pins over 310.0 ps
   [INFO FLW-0114] 0 drivers swapped, 1 pins not fixed by a swap: {_31278_/Y 371.8 ps}

   [INFO FLW-0111] 1 output pins over 320.0 ps
   [INFO FLW-0113] _31278_/Y: INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL, slew 371.8 -> 319.4 ps
   [INFO FLW-0114] 1 drivers swapped, 0 pins not fixed by a swap:
   [INFO FLW-0070] after the swaps: setup WNS 7.5 ps, TNS 0.0 ps; hold WNS 6.7 ps

With the default margin the SLVT inverter (319.4 ps) is refused, since it clears the limit by
0.6 ps only; without a margin it is taken. A probe on the sign-off folder of run 21n put INVx2
(a wider cell, so a round that moves and routes) at 192.0 ps. Both rounds went on through the
final report and the merged GDS (6_final.odb, 6_final.gds). The sign-off command's timing group
on ecoV2 (build/signoff/ecoV2-timing, 714 s on 4 jobs) passes slack (30 of 30), clocks (16 of 16),
parasitics, corners, constraints, exceptions and SDC; in the electrical check every slew,
capacitance and fanout item passes, and the one item left is the pending row that still names the
pin::

   FAIL  electrical   13 of 14 items passed, 304 s
           fail pending/*: nothing fails under the pending row integrator:electrical: remove the row

Run 21n is not a clean route, so the rounds show the stage, not a repair of the top.

Rounds on top run 23
--------------------

Top run 23 is the first clean route of the current RTL (runs/integrator/closure.rst, Top run 23),
and its one miss at sign-off is the slew of ``_31278_/Y`` (372.5 ps at SS). Three rounds ran on
its final database, one thread each for the round and three for the held-net route::

   ECO_MODE=swap ECO_SWAP_MARGIN=0 scripts/eco.sh integrator r23 ecoV3 NUM_CORES=1
   ECO_MODE=swap scripts/eco.sh integrator r23 ecoV4 NUM_CORES=1
   ECO_ROUTE=held ECO_RESIZE="_31278_ INVx2_ASAP7_75t_L" scripts/eco.sh integrator r23 ecoR1 NUM_CORES=3

- ecoV3 takes the SLVT inverter: 372.5 -> 320.0 ps. Sign-off's timing group on it
  (build/signoff/ecoV3-timing) passes every slew item, so the pin sits at the limit with no
  margin left.
- ecoV4 adds the input driver's fastest variant when the cell's own is not enough (FLW-0115,
  FLW-0116); the pin still read 320.0 ps, so the output edge is the wire's, and the round took
  it back and wrote the database unchanged (it was stopped before its final report).
- ecoR1 is a resize round: ``ECO_RESIZE`` names the cell and its new master, the round repairs
  nothing else, legalizes with every other cell locked and reroutes the nets whose pins changed,
  here with the held-net route. Every figure below is the round's own log::

     [INFO FLW-0117] _31278_: INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L
     [INFO FLW-0070] resized: setup WNS 3.6 ps, TNS 0.0 ps; hold WNS 3.5 ps
     [INFO FLW-0072] 34362 unchanged cells held in legalization
     [INFO FLW-0071] 2 nets rerouted
     [INFO FLW-0083] 34814 nets held as special wiring, 864655 shapes, 42 s
     [INFO DRT-0199]   Number of violations = 68.
     [INFO DRT-0199]   Number of violations = 0.
     [INFO FLW-0085] changed nets routed in 131 s, 0 violations
     [INFO FLW-0089] 2 of 2 changed nets spliced
     [INFO FLW-0091] 34853 held nets compared, 0 differ
     [INFO FLW-0092] 2 changed nets compared, 0 differ

  The round's view lists no slew violator after the resize. It is the first round that routed
  and spliced its nets and wrote a routed database through the held-net route. Its sign-off is
  recorded in runs/integrator/closure.rst.

The round in make: ecoA1
------------------------

A named list ties the round to one netlist, so ``ECO_RESIZE=auto`` draws the list up in the
round itself: each driver over the slew limit less ``ECO_SWAP_MARGIN`` (10 ps) gets the smallest
larger drive strength of the same function and threshold voltage, not barred by the flow, that
brings its pin under the limit without lowering the worst hold slack by more than 0.5 ps
(FLW-0122), else the largest one with a warning (FLW-0121); a cell with no larger drive strength
is listed (FLW-0120). With no pin over the limit the round writes the routed database as it
stands (FLW-0119). ``make integrator-eco`` runs it on the base's final database with the
held-net route, and sign-off, the floorplan check and the hand-off now read its output; the
revised outline gets the same round (``integrator-revised-eco``). Round ecoA1 is that stage on
run 23, two threads::

   ECO_ROUTE=held ECO_RESIZE=auto scripts/eco.sh integrator r23 ecoA1 NUM_CORES=2

   [INFO FLW-0118] 1 output pins over 310.0 ps
   [INFO FLW-0122] _31278_/Y: INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L, slew 372.5 -> 192.7 ps
   [INFO FLW-0117] _31278_: INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L
   [INFO FLW-0085] changed nets routed in 244 s, 0 violations
   [INFO FLW-0091] 34853 held nets compared, 0 differ
   [INFO FLW-0092] 2 changed nets compared, 0 differ

It chose the master that ecoR1 was given by hand, and its final DEF, netlist and SPEF equal
ecoR1's line for line once the header's date is left out (the GDS differs in its header's
time stamp), so the whole sign-off run on ecoR1 (runs/integrator/closure.rst) stands for it.
Round ecoA2 ran the same stage on ecoA1's output (``scripts/eco.sh integrator ecoA1 ecoA2``, two
threads), the case of a clean route::

   [INFO FLW-0118] 0 output pins over 310.0 ps
   [INFO FLW-0119] no pin over the slew limit: the routed database is written as it stands

Its final DEF, netlist and SPEF equal ecoA1's in the same way (the message has since been split:
FLW-0125 when the setup step below is on).

The round then got a setup step (``ECO_SETUP_SLACK``): while the worst setup slack in the
function mode, in the flow's view, is under the given slack, every output pin of a standard cell
on the worst path is tried with each larger drive strength and the one change that raises the
worst slack most is kept, unless it lowers the worst hold slack by more than 0.5 ps or puts a
driver of the cell's inputs over the slew limit (FLW-0123; FLW-0124 when no change gains
0.1 ps). Round ecoA3 ran it on run 23 with a slack of 8 ps, two threads::

   ECO_ROUTE=held ECO_RESIZE=auto ECO_SETUP_SLACK=8 scripts/eco.sh integrator r23 ecoA3 NUM_CORES=2

   [INFO FLW-0122] _31278_/Y: INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L, slew 372.5 -> 192.7 ps
   [INFO FLW-0123] setup 3.6 -> 10.2 ps: _24661_ INVx1_ASAP7_75t_L -> INVx4_ASAP7_75t_L
   [INFO FLW-0070] resized: setup WNS 10.2 ps, TNS 0.0 ps; hold WNS 3.5 ps
   [INFO FLW-0085] changed nets routed in 321 s, 0 violations
   [INFO FLW-0091] 34851 held nets compared, 0 differ
   [INFO FLW-0092] 4 changed nets compared, 0 differ

Sign-off's timing group on ecoA3 (build/signoff/ecoA3-timing, 8 checks pass) reads setup
+8.8 ps at SS (ecoR1: +2.5 ps), +117.4 ps at TT and +160.3 ps at FF, hold +3.48 ps at FF, +18.4
ps at TT and +30.5 ps at SS, and every electrical item passes; the flow's view was 1.4 ps kinder
than sign-off's on the worst path. ``make integrator-eco`` runs the round with
``ECO_SETUP_SLACK=8``, which on run 23 is round ecoA3. Sign-off's layout group on ecoA3
(build/signoff/ecoA3-layout) passes placement, grid, macros, power and routing (6 of 6 items),
and its ir check reads the tool row's 2.14% and 2.02% as on ecoR1. The deck group (DRC, LVS)
and the function and logic groups have not been run on ecoA3; the whole run on record is
ecoR1's.

A first attempt at ecoA1 passed ``ECO_ROUTE`` as a make variable, which scripts/eco.sh does not
read, stopped before routing and was run again; the stage now clears an earlier round's
databases in its folder before it starts.

Near nets and the router's check
--------------------------------

The held-net route left six corner spacings on revised run 11's round (revised11-eco, 17 nets),
each between a net that it rerouted and one that it held as special wiring, which the router did
not count and sign-off's routing check and DRC deck found (runs/integrator/revised.rst). The
router's own checker (drt::check_drc) was run on two finished databases in the same box of the
east column's south end (x 475 to 491.6 um, y 0 to 35 um, 2 threads, about 80 s each, in
build/s8/cdrc):

==========================================  =======  ==============  ===========
database                                    markers  corner spacing  other kinds
==========================================  =======  ==============  ===========
revised run 11, full route (sign-off: 0)    45       9               36
revised11-eco2 (sign-off: 7 corner sp.)     52       16              36
==========================================  =======  ==============  ===========

The seven markers that revised11-eco2 adds are the seven corner spacings of its sign-off
routing check, net for net. The 45 others stand in a full route that the router ended with no
violation and sign-off passes, so the checker reads more than sign-off does, but what it adds
after a round is what sign-off finds. Between ordinary nets the router keeps corner spacing (full
routes end clean in sign-off); against special wiring it did not.

The route step now changes in two ways (commit ``bd82d44``):

- Near nets. Every held net with a routing statement within 1 um of a changed net's guides
  stays an ordinary net with its wires (FLW-0107); the rest become special as before. The
  router's first passes run in rip-up mode INCR, which leaves nets with wires alone, so the
  changed nets are routed against their neighbours with every rule and no neighbour moves. A
  near net named in a violation during a release round gets guides over its statements' boxes
  and is released like a held one.
- Violations that name only held nets are set aside (FLW-0110). Once its wiring is read back
  the router counts markers between near nets that no pass of this step can mend, since it
  routes only nets without wires (revised11-eco4: 627 after the first pass, 507 after the
  second, none naming a changed net).
- The router's check around the changed nets (their guide boxes, 1 um wider, merged) runs in
  the export step on the unrouted round (FLW-0106) and again in the splice before fill; any
  marker that was not there before stops the round (FLW-0108, FLW-0109).
- ``ECO_NEAR_REACH`` (um, default 1) sets the reach, and 0 holds every unchanged net as special
  wiring as before. make's base round sets 0 (below), the revised round keeps 1.

Round revised11-eco4 routed revised11-eco's round database and guides again with the new step
(export, route and splice on 12 threads, in build/integrator/results/.../revised11-eco4)::

   [INFO FLW-0106] 42 markers of the router's check in 2 areas around the changed nets before routing, 72 s
   [INFO FLW-0107] 4108 routed nets near the changed nets stay ordinary nets with their wires
   [INFO FLW-0083] 34090 nets held as special wiring, 781747 shapes, 26 s
   [INFO FLW-0110] 0 violations on changed or released nets, 507 between held nets alone set aside
   [INFO FLW-0085] changed nets routed in 2340 s, 0 violations
   [INFO FLW-0091] 38237 held nets compared, 0 differ
   [INFO FLW-0092] 17 changed nets compared, 0 differ
   [INFO FLW-0108] 0 new markers of the router's check in 2 areas, 22 s

==========================  ==========================  ==========================
route step, 12 threads      revised11-eco (held only)   revised11-eco4 (near nets)
==========================  ==========================  ==========================
pass 0                      1 min 56 s, 21 violations   17 min 11 s, 627 (14.5 GB)
pass 1                      2 min 28 s, 0               16 min 12 s, 507 (14.9 GB)
pass 2                      (none left)                 4 min 59 s, 507
route step (FLW-0085)       285 s                       2,340 s
==========================  ==========================  ==========================

Sign-off's routing check on revised11-eco4's 6_1_fill.odb passes, 6 of 6 items, wire length
603,640 um (build/signoff/revised11-eco4-routing, 815 s), where revised11-eco failed on the six
corner spacings. The near nets cost the route step time: the passes rework every window with
4,108 ordinary nets in place of special wiring.

The splice's check was seen to fail on a bad input, revised11-eco2's round (its scratch DEF from
the held-net route that left seven corner spacings), by the export and splice steps alone in
the variant revised11-eco2-check (2 threads)::

   [INFO FLW-0106] 63 markers of the router's check in 1 areas around the changed nets before routing, 77 s
   [INFO FLW-0089] 11 of 11 changed nets spliced
   [INFO FLW-0108] 7 new markers of the router's check in 1 areas, 85 s
   [ERROR FLW-0109] the router's check finds 7 new markers around the changed nets: {{Corner Spacing} M2
     {(482.0630, 15.8220) - (482.0660, 15.8400)} {net:_18455_ net:net7195}} ...

The seven are the seven corner spacings of revised11-eco2's sign-off routing check.

A plain route of the round instead (no held nets, the router's own schedule on the round's
database, variant revised11-eco3, 12 threads) was stopped at 70% of its first pass after
37 min 24 s with 767 violations and 20.2 GB of memory: its rip-up mode INCR still reworks every
window with every net, so its three INCR passes would take about as long as the full route's
first pass each.

Base round ecoA4 (make's round on run 23: the same two inverters as ecoA3, four nets, 2,785 near
nets, 3 then 6 threads) stopped in the route step's third pass::

   [INFO FLW-0107] 2785 routed nets near the changed nets stay ordinary nets with their wires
   [INFO DRT-0199]   Number of violations = 473.    (pass 0; pass 1: 390)
   [ERROR DRT-1231] Pin u_mover.g_lane\[2\].u_drain.g_slot\[0\].g_word\[3\].value\[51\]$_DFF_P_/D does not have access point

The router's own schedule ripped up wired nets in its second and third passes (53 near nets of
revised11-eco4 differ in its scratch DEF), so the three passes were run again all in rip-up mode
INCR (drt::step_dr with rip-up mode 3, commit ``12e3496``); the route stopped on the same pin in
the third pass (pass 0: 473, pass 1: 390 violations, all on held nets). Whose net that pin is on,
and why it has no access point, was not found. The step keeps the router's schedule, as
revised11-eco4 ran it, and the base's round in make sets ``ECO_NEAR_REACH=0``: its four nets are
then routed against special wiring alone, as in ecoA3, whose routing check passed. That round
(ecoA4 again, route and splice steps, 6 threads):

::

   [INFO FLW-0107] 0 routed nets near the changed nets stay ordinary nets with their wires
   [INFO FLW-0083] 34812 nets held as special wiring, 864602 shapes, 20 s
   [INFO FLW-0085] changed nets routed in 114 s, 0 violations
   [INFO FLW-0091] 34851 held nets compared, 0 differ
   [INFO FLW-0092] 4 changed nets compared, 0 differ
   [INFO FLW-0108] 0 new markers of the router's check in 2 areas, 28 s

Its final DEF, netlist and SPEF equal ecoA3's line for line once the date lines are left out,
so ecoA3's timing and layout groups (above) stand for make's base round at this commit; the
whole run on record for the base stays ecoR1's.

revised11-eco3 was also the first round with the setup step skipping clock cells. Its first
attempt stopped in an assertion of the timer (a table index out of range) after its last size
change, where the step's closing message read the endpoint from a path object after the trials
had updated the timing graph; the step now reads the path's pins and endpoint before its trials.
Without the clock buffer the round sized thirteen cells (the ten hold buffers and the input
buffer of revised11-eco, an inverter _23725_ and the hold buffer hold9492) and stopped at +2.4 ps
in its own view (FLW-0124), 18 nets to reroute.

Two router passes with near nets
--------------------------------

Make's revised round (revised11-eco5: the thirteen cells of revised11-eco3's round, 18 nets,
``ECO_ROUTE=held ECO_RESIZE=auto ECO_SETUP_SLACK=8 scripts/eco.sh integrator revised11
revised11-eco5``, 12 threads, at commit ``d3750ee``) stopped in the route step's third pass as
ecoA4 had, on another near net's pin::

   [INFO FLW-0107] 7763 routed nets near the changed nets stay ordinary nets with their wires
   [INFO DRT-0199]   Number of violations = 869.    (pass 0, 14 min 40 s)
   [INFO DRT-0199]   Number of violations = 744.    (pass 1, 15 min 3 s)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_mover.g_lane\[3\].u_fill.filled\[0\]$_SDFFE_PP0P_/SE does not have access point

The pin is on net8390, a scan-enable net with 56 cell pins (flops of the mover's fill buffers
for lanes 2 and 3 and of the control unit), which the step kept as a near net. A probe of the same scratch session (the route step up to the
router, then ``pin_access`` and each ordinary net's instance pins read back from the database,
8 threads) found a preferred access point on every one of 28,715 pins, the SE pin above
included::

   PROBE 28715 checked, 0 pins without a preferred access point, 13 s

So the access point is there after pin access and is missing to the router's third pass. All
three near-net routes that stopped on DRT-1231 (ecoA4 with the router's schedule, ecoA4 with
three INCR passes, revised11-eco5) stopped in the third pass, whose windows are offset by -5
global-routing cells; revised11-eco4 was the only one to pass it. Why the router loses the access
point there was not found (the router's source is not on the machine). With near nets the route
step now stops the router after its first two passes (offsets 0 and -2, commit ``495adab``);
violations left on the changed nets would go to the release rounds, whose passes keep offset 0.
Without near nets the three passes stay, so the base's round (``ECO_NEAR_REACH=0``) is
unchanged. revised11-eco5's route and splice steps again on its export (12 threads)::

   [INFO FLW-0107] 7763 routed nets near the changed nets stay ordinary nets with their wires
   [INFO DRT-0199]   Number of violations = 869.    (pass 0)
   [INFO DRT-0199]   Number of violations = 744.    (pass 1)
   [INFO FLW-0110] 0 violations on changed or released nets, 744 between held nets alone set aside
   [INFO FLW-0085] changed nets routed in 1412 s, 0 violations
   [INFO FLW-0089] 18 of 18 changed nets spliced
   [INFO FLW-0091] 38236 held nets compared, 0 differ
   [INFO FLW-0092] 18 changed nets compared, 0 differ
   [INFO FLW-0108] 0 new markers of the router's check in 2 areas, 35 s

The route step took 23 min 32 s against revised11-eco4's 39 min with 4,108 near nets and three
passes. The scratch DEF's wiring differs from the round's on 79 near nets (sets of routing
statements compared, the changed nets left out): the first two passes rip up near nets too, and
the splice keeps their old wiring as before.

The two-pass schedule was also tried on the base's round with near nets (variant ecoA5:
``ECO_NEAR_REACH=1`` on run 23, the same two inverters and four nets as ecoA4, 2,785 near nets,
6 threads, commit ``77fb386``). It stopped without a routed database::

   [INFO DRT-0199]   Number of violations = 473.    (pass 0, 20 min 13 s)
   [INFO DRT-0199]   Number of violations = 394.    (pass 1)
   [INFO FLW-0110] 5 violations on changed or released nets, 389 between held nets alone set aside
   [INFO FLW-0085] changed nets routed in 2455 s, 5 violations
   [INFO FLW-0101] release round 1: 0 held nets released, 2 routed nets unrouted, 10 s
   [INFO FLW-0102] release round 1 routed in 1277 s, 8 violations
   [WARNING FLW-0105] release round 1 left 8 violations against 5 and is dropped
   [ERROR FLW-0103] 5 routing violations remain after 1 release rounds

The five markers are one place on M2 at (469.75, 131.64) um, between the changed net net8068 and
the near net _21107_ (end-of-line keep-out, end-of-line spacing and metal spacing): the first two
passes, which leave the near net's wiring in place, did not clear it, and the release round,
which unrouted both and routed them again in one pass over the die, left eight. The base's round
in make therefore keeps ``ECO_NEAR_REACH=0``.

Whole sign-off on make's base round
-----------------------------------

The whole sign-off run on ecoA4 (``signoff run signoff/integrator.toml -j 14 --record -D
results=.../ecoA4``, build/signoff/ecoA4-whole, on the tree of commit ``495adab``, 60 min)
ends::

   PASS  slack        30 of 30 items passed, 238 s
   PASS  routing      6 of 6 items passed, 1498 s
   OPEN  ir           0 of 2 items passed, 1538 s
           fail drop/VDD: 2.1439 % (at most 2), 15 mV at u_lane_1 (148.944, 93.616) [open: tool: ...]
           fail drop/VSS: 2.0234 % (at most 2), 14.2 mV at u_lane_2 (349.794, 158.454) [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 1897 s
   PASS  drc          3 of 3 items passed, 3631 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   SIGNOFF OPEN integrator (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==========================  ==========================
sign-off item                          ecoR1 (one inverter)        ecoA4 (make's round)
=====================================  ==========================  ==========================
setup at SS / TT / FF (ps)             +2.5 / +117.4 / +160.1      +8.85 / +117.4 / +160.3
hold at FF / TT / SS (ps)              +3.4 / +18.4 / +30.5        +3.48 / +18.4 / +30.5
port-register skew SS / TT / FF (ps)   35.0 / 25.2 / 19.1          35.0 / 25.2 / 19.1
clock slew at TT                       33.3 ps                     33.3 ps
data slew, worst at SS                 under 320 ps                314.6 ps (wire12367/A)
routing, DRC, LVS                      pass                        pass
IR drop VDD / VSS                      2.14% / 2.02%               2.1439% / 2.0234% (tool row)
power at TT                            249.7 mW                    249.7 mW
verdict                                SIGNOFF OPEN (28 pass)      SIGNOFF OPEN (28 pass)
=====================================  ==========================  ==========================

The worst setup path at SS is now ``u_lane_1/band_drain_pair[1]`` into lane 1's drain burst
address (+8.85 ps), the worst hold at FF ``scan_in[2]`` into lane 0's scan input (+3.48 ps).
The run is recorded in runs/signoff.csv and replaces ecoR1's there; the base hand-off (``make
integrator-handoff HANDOFF_BASE=.../ecoA4``, build/handoff/base) is taken from ecoA4. A first
whole run on ecoA4 at -j 3 beside revised11-eco5's route (build/signoff/ecoA4-full) was
stopped in its DRC deck at about 30 of 240 windows, since at that rate the deck alone would have run
about seven hours; its timing, layout and IR checks had finished (the same figures as above), and
the flat timing and IR estimate were read from its folder (build/checks-ecoA4): flat setup at SS
-20.01 ps on 19 port paths (pending row check-flat-timing), IR estimate top share 1.69%, 2.68%
with a partition's own drop (``IR PASS``).

What was not checked
--------------------

- The held-net route did not keep corner spacing to held wiring (revised11-eco, six corner
  spacings; revised11-eco2, seven). With near nets (above) revised11-eco4 passes sign-off's
  routing check. The near-net reach of 1 um around the guides was not varied, and the markers
  that the route step sets aside are judged only by the router's check around the changed nets
  and by sign-off.
- With near nets the router's passes rip up some of them in the scratch session, and the
  splice keeps their old wiring (53 nets on revised11-eco4, 79 on revised11-eco5 with two
  passes); the INCR-only schedule that would avoid it stopped on DRT-1231 on the base. The
  base's round runs without near nets, so its corner spacing to held wiring rests on sign-off's
  routing check alone; the two-pass schedule with near nets left five markers at one place on
  the base's round (ecoA5) that its release round did not clear.
- Why the router's third pass loses a near net's access point (DRT-1231) was not found; the
  route step avoids that pass with near nets rather than mending its cause.
- The setup step sized a clock cell on the revised round (clockslew_29389); it now skips cells
  that drive a clock net.

- Of the repair rounds on run 14 none finished its routing. On run 23 the swap rounds and the
  two-net resize round ecoR1 wrote routed databases; no round of hundreds of nets has. The first passes' counts follow from the nets
  that the rounds unroute, and are not yet shown to converge.
- Legalization in ecoP1 placed 3,149 cells, while repair reports 762 hold buffers, 19 slew
  buffers, 7 clock buffers and 11 resized cells. The pin access stage counts 42,480 instances
  against 39,354 before the round. The unchanged cells were held (31,553) and the difference was
  not traced to a step.
- The round does not rerun pin access to compare stored access points, so a net whose pin
  loses its access point next to a new cell is not rerouted unless the router reports it.
- The round's timing uses one extraction model for both corners, as the flow's final report
  does. Of the ECO databases only ecoR1 (and through its equal files ecoA1) and the swap round
  ecoV3's timing group have been judged by sign-off.
- The automatic list is drawn in the flow's view, on one extraction model for every corner; a pin
  over the limit only on sign-off's parasitics would not be found. On run 23 both views named the
  same pin at the same slew (372.5 ps).
- The held nets' special boxes were built from the DEF's statements (segments extended by half
  their width unless the DEF gives an extension, vias at their points, patches from their
  offsets). They were not compared shape by shape with the database's own shapes.
- The splice checks and the fill, SDC and timing steps after them ran only on the test variant
  ecoS0, never on a routed ECO round. The splice step's check_antennas report was not read, and
  eco.sh's final report and GDS have not run on a spliced database.
