Top-level placement
===================

The top was synthesized with ``u_frontend`` and ``u_lane_0`` to ``u_lane_3`` as black boxes and
placed at 943 ps at the slow corner, with derates, uncertainty, scan flops and clock gates in. The
first two runs used estimated abstracts (lane 185.04 x 95.04 um, front end 38.02 x 202.08 um,
pins on the edges that the floorplan gives them, Liberty with 200 ps setup and 260 ps
clock-to-output at SS). The later runs used the partitions' own views, written from their placed
databases (front end 47.088 x 189.54 um, lane 181.764 x 88.83 um and, in run5, 188.892 x
88.83 um). Every figure here rests on abstracts and on ideal clocks, so all of them are
estimates.

Outline
-------

The die height follows from the lane stack, which must fit in the northern nine tenths:

- stack: 2 x 95.04 + 12 (spine) = 202.08 um
- margins: 2.3 um to the north edge and 2.6 um above the south band
- H = (202.08 + 4.96) / 0.9 = 230.04 um, which is 852 rows of 0.27 um

The width is the west column, the two lane columns and the east column:

- 1.15 (edge) + 38.02 (front end) + 11.95 + 185.04 + 11.95 + 185.04 (lanes and channels) = 433.15 um
- east column 46.0 um, then a 1.08 um core margin, so W = 480.24 um (2.09 H)

We first placed at 460.08 um (2 H), which leaves a 25.9 um east column. Synthesis gave the top's
own logic 4,070 um2 (28,080 cells with the partitions), 2.8 times the planned 10,000 cells, and it
placed at 4,494 um2. After the late change the east column alone must hold it. At 25.9 um that is
5,300 um2 of rows, over 85% full before the clock tree and hold buffers, so we widened the die to
480.24 um. The column is then 46.0 x 205.9 um (9,470 um2) and holds the placed logic at 47%.
The partitions' own views have a front end 9.07 um wider and lanes 3.28 um narrower, which leaves
the east column at 43.5 um.

Runs
----

=====  ========================================  ==================  =========  =============  =========  =======  ========
run    change                                    stage               WNS (ps)   TNS (ps)       hold (ps)  cells    area um2
=====  ========================================  ==================  =========  =============  =========  =======  ========
run1   first top netlist, scan_en at 471 ps      global placement    -929.9     -1,269,215     not run    28,075   4,070
run2   scan_en timed from the clock edge         detailed placement  -288.4     -2,882.5       0.7        21,819   4,494
run3   partitions' own views, newer top RTL      detailed placement  -176.7     -5,867.4       0.6        22,387   4,487
run4   top RTL with the AW and fill cuts         detailed placement  -1.5       -1.5           0.4        23,236   4,694
run5   wider lane, scan data at 300 ps           detailed placement  +37.0      0              1.0        23,138   4,667
run6   front end 41.472 um wide, its new RTL     detailed placement  +36.0      0              0.6        23,229   4,680
=====  ========================================  ==================  =========  =============  =========  =======  ========

Cells and area are the top's own (synthesized for run1, placed for the others). The only miss of
run4 was the wire from ``scan_in[10]`` on the south edge to the first flop of chain 10 in the
east column, under the 471 ps that the scan inputs then had. The scan ports now get 300 ps in the
functional mode, where their data is blocked. In run5 the core is 74.3% full, of which the
partitions are 76,042 um2, no cell is SLVT, and the worst endpoint is the front end's ``rst_n``
at +37.0 ps.

scan_en
-------

In run1, scan_en had the same 471 ps input delay as the scan inputs. It fans out to 8,142 SE pins
and every clock gate, so the buffer tree alone took the arrival to 965 ps, and setup repair worked
on all 8,000 endpoints at once::

   RSZ-0094 Found 8000 endpoints with setup violations.
   0* | ... | -472.141 | -8763.2 | -1236268.1 | 8000 | u_mover.g_lane\[0\].u_fill.previous_written$_SDFF_PN0_/D

scan_en is static in both modes, and sign-off holds it by case analysis, so its timing serves
nothing. We stopped the run and timed it from the clock edge (0 ps input delay). At global
placement the total negative slack fell from -1,269,215 ps to -23,805 ps, and repair then finished
in two minutes.

Long paths
----------

Run3 missed by up to 177 ps on two kinds of path, both in the tile mover:

- ``u_aw_slice.out_data`` and ``skid_data`` from ``u_mover.outstanding`` (18 cells and 450 ps of
  wire across the east column). The outstanding count, the choice of the next burst and its
  address shared one cycle.
- ``u_mover.g_lane[*].u_fill.sources_ready`` from ``u_mover.outstanding`` (-155 ps, 22 cells).
  The lane's write position (last issued tag minus the outstanding count) fed a 24-bit compare
  against the previous frame's end tag in the same cycle.

The top RTL of run4 registers each lane's burst address in ``top_drain_buffer``, and both paths
now meet setup (``sources_ready`` at +53.9 ps). Run2, on an older RTL, also missed at
``u_ar_slice.out_data`` from the fill buffer's credit compare (-65 ps), which is gone as well.

The first synthesis also stopped on ``u_fill.beats``, an unpacked array written by continuous
assignments, which Yosys left as an unmapped memory. A packed array maps to flops.

Checks on the placed database
-----------------------------

The early sign-off run on run2's placed database passed every check that it makes, in both modes::

   PASS  placement    2 of 2 items passed, 6 s
   PASS  constrained  19 of 19 items passed, 82 s
   PASS  exceptions   3 of 3 items passed, 82 s
   PASS  sdc          21 of 21 items passed, 84 s
   SIGNOFF PARTIAL integrator (not signed off): 5 passed

The crossing check, run on the same database, found every APB and core crossing under its entry
(5 of 5 items). On run3 the early run stopped, because the partitions' views have no typical
Liberty yet::

   ERROR sdc          0 of 1 items passed, 2 s
           error run: corner TT: there is no file build/lane/views/lane_typical.lib

On run4 the early run passed with the estimated Liberty in place of the partitions' views.

The floorplan check passed on run4 and run5: partitions R0 and MX as planned, channels at most
12.000 um, ingress pins level with the front end's, macros fixed and apart, 12 chains from
``scan_in`` to ``scan_out`` with all 8,711 scan flops on them, chain 11 on ``apb_clk`` alone. On run3's
database it found the supply pins of every repair buffer open::

   FAIL  supplies     every supply pin on its net, every supply net on a grid; loose: ['place8094/VDD', 'place8094/VSS', ...] of 6010

The flow connects supplies only when it builds the grid, so the stitching hook and a hook after
detailed placement now run ``global_connect``, and run4 has none open.

What was not checked
--------------------

- The clock tree and routing were not run, so hold is against ideal clocks.
- Global placement of run4 reported 1.24% of its tiles over capacity, mostly in the east column.
  It was not followed up before routing.
- The estimated abstracts have no inner paths, and the partitions' views of run3 and run4 have no
  typical Liberty, which the early run needs.
- With the 188.892 um lane of run5 the east column is 29.2 um (6,010 um2). It holds the top's
  cells while the south band exists, but not its 4,667 um2 after the late change. The outline must
  be set again from the partitions' final sizes (W = 1.15 + front end + 2 lanes + 24 + 46.0 +
  1.08, which is 497.0 um with the views of run5).

Run6
----

Run6 places the top again with the front end's pipelined RTL and its 41.472 um view (front-end
placement run 10), through ``flow/run.sh integrator place``. The east column grows from 29.2 to
34.9 um. Setup has 36.0 ps to spare and hold 0.6 ps at ideal clocks, no cell is SLVT, and the
floorplan check passes on the placed database (orientation, channels at most 12 um, pins,
keep-outs, layers, supplies, 12 chains holding all 8,711 scan flops)::

   PASS  channels     channels between partitions at most 12.000 um
   PASS  scan         8711 of 8711 scan flops on a chain
   FLOORPLAN PASS
