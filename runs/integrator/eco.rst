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

What was not checked
--------------------

- No round has yet finished its routing, so none has written 6_1_fill.odb, and their final
  reports, GDS and DRC counts are still to come. The first passes' counts follow from the nets
  that the rounds unroute, and are not yet shown to converge.
- Legalization in ecoP1 placed 3,149 cells, while repair reports 762 hold buffers, 19 slew
  buffers, 7 clock buffers and 11 resized cells. The pin access stage counts 42,480 instances
  against 39,354 before the round. The unchanged cells were held (31,553) and the difference was
  not traced to a step.
- The round does not rerun pin access to compare stored access points, so a net whose pin
  loses its access point next to a new cell is not rerouted unless the router reports it.
- The round's timing uses one extraction model for both corners, as the flow's final report
  does. No ECO database has been judged by sign-off.
